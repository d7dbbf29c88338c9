#include <ctime>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "generator.h"
#include "model.h"

namespace {

// processor time of this thread, so a loaded machine does not skew the figure
double cpu_seconds() {
  timespec now{};
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &now);
  return static_cast<double>(now.tv_sec) + static_cast<double>(now.tv_nsec) * 1e-9;
}

}  // namespace

int main(int argc, char** argv) {
  double duration_ms = argc > 1 ? std::atof(argv[1]) : 100;
  pet::GenConfig gen;
  gen.duration_ns = duration_ms * 1e6;
  gen.pair_rate = 4e6;
  pet::ModelConfig config;
  config.gain.assign(pet::kModules * pet::kCrystals, 4096);
  config.settings.energy_low = 350;
  config.settings.energy_high = 650;
  config.frame_ticks = 2500000;
  config.keep_prompts = false;
  config.keep_packets = false;

  pet::Generator generator(gen);
  pet::Model model(config);
  std::vector<pet::TruthSingle> chunk;
  uint64_t singles = 0;
  double generate_seconds = 0;
  double model_seconds = 0;
  for (;;) {
    chunk.clear();
    double start = cpu_seconds();
    bool more = generator.next_chunk(chunk);
    double middle = cpu_seconds();
    for (const pet::TruthSingle& single : chunk) model.push_single(single.module, single.link(), single.stamp, single.id);
    double end = cpu_seconds();
    generate_seconds += middle - start;
    model_seconds += end - middle;
    singles += chunk.size();
    if (!more) break;
  }
  double start = cpu_seconds();
  model.finish();
  model_seconds += cpu_seconds() - start;

  uint64_t prompts = 0;
  uint64_t increments = 0;
  for (const pet::FrameResult& frame : model.frames()) {
    prompts += frame.monitors.prompts;
    increments += frame.monitors.increments;
  }
  std::printf("singles %llu in %.1f ms of data\n", static_cast<unsigned long long>(singles), duration_ms);
  double count = static_cast<double>(singles);
  std::printf("generator %.2f s, %.1f M singles/s\n", generate_seconds, count / generate_seconds / 1e6);
  std::printf("model %.2f s, %.1f M singles/s\n", model_seconds, count / model_seconds / 1e6);
  std::printf("both %.1f M singles/s\n", count / (generate_seconds + model_seconds) / 1e6);
  std::printf("prompts %llu increments %llu frames %zu\n", static_cast<unsigned long long>(prompts),
              static_cast<unsigned long long>(increments), model.frames().size());
  return 0;
}
