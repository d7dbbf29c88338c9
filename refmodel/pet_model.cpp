#include <cstdio>
#include <cstring>
#include <exception>
#include <stdexcept>
#include <string>
#include <filesystem>

#include "config.h"
#include "model.h"
#include "streams.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: pet_model CASE.cfg STREAM_DIRECTORY OUTPUT_DIRECTORY [options]\n"
               "  --events FILE       lane events reported by the hardware\n"
               "  --boundaries FILE   frame boundaries reported by the hardware\n"
               "  --merged            also write merged.txt\n"
               "  --set key=value     override a case setting\n");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 4) {
    usage();
    return 2;
  }
  try {
    pet::CaseConfig config = pet::load_case(argv[1]);
    std::string streams = argv[2];
    std::string output = argv[3];
    std::string events_path;
    std::string boundaries_path;
    for (int i = 4; i < argc; ++i) {
      if (std::strcmp(argv[i], "--events") == 0 && i + 1 < argc) {
        events_path = argv[++i];
      } else if (std::strcmp(argv[i], "--boundaries") == 0 && i + 1 < argc) {
        boundaries_path = argv[++i];
      } else if (std::strcmp(argv[i], "--merged") == 0) {
        config.model.keep_merged = true;
      } else if (std::strcmp(argv[i], "--set") == 0 && i + 1 < argc) {
        std::string setting = argv[++i];
        size_t equal = setting.find('=');
        if (equal == std::string::npos) throw std::runtime_error("--set needs key=value");
        pet::apply_setting(config, setting.substr(0, equal), setting.substr(equal + 1));
      } else {
        usage();
        return 2;
      }
    }
    if (!boundaries_path.empty()) config.model.boundaries = pet::read_boundaries(boundaries_path);

    pet::Model model(config.model);
    for (unsigned link = 0; link < pet::kModules; ++link) {
      pet::LinkStream stream = pet::read_link_stream(streams + "/" + pet::link_stream_name(link));
      if (stream.link != link) throw std::runtime_error("stream file names the wrong link");
      model.add_link_stream(link, std::move(stream.codes), stream.phase_ps);
    }
    if (!events_path.empty()) model.set_lane_events(pet::read_lane_events(events_path));
    model.finish();

    std::filesystem::create_directories(output);
    pet::write_model_outputs(output, model);
    uint64_t singles = 0;
    for (const pet::FrameResult& frame : model.frames())
      for (uint64_t count : frame.monitors.singles) singles += count;
    std::printf("frames %zu merged singles %llu prompts %zu packets %zu coarse_hi mismatches %llu\n",
                model.frames().size(), static_cast<unsigned long long>(singles), model.prompts().size(),
                model.packets().size(), static_cast<unsigned long long>(model.coarse_hi_mismatches()));
    return model.coarse_hi_mismatches() ? 1 : 0;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "pet_model: %s\n", error.what());
    return 1;
  }
}
