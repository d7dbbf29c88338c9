#include <cstdio>
#include <cstring>
#include <exception>
#include <stdexcept>
#include <string>
#include <filesystem>

#include "config.h"
#include "generator.h"
#include "streams.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: pet_gen CASE.cfg OUTPUT_DIRECTORY [--set key=value]...\n"
               "writes link_00.hex to link_15.hex and truth.txt\n");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    usage();
    return 2;
  }
  try {
    pet::CaseConfig config = pet::load_case(argv[1]);
    std::string directory = argv[2];
    for (int i = 3; i < argc; ++i) {
      if (std::strcmp(argv[i], "--set") == 0 && i + 1 < argc) {
        std::string setting = argv[++i];
        size_t equal = setting.find('=');
        if (equal == std::string::npos) throw std::runtime_error("--set needs key=value");
        pet::apply_setting(config, setting.substr(0, equal), setting.substr(equal + 1));
      } else {
        usage();
        return 2;
      }
    }
    std::filesystem::create_directories(directory);
    pet::Generator generator(config.gen);
    pet::LinkRun run = generator.generate_links();
    for (const pet::LinkStream& stream : run.links)
      pet::write_link_stream(directory + "/" + pet::link_stream_name(stream.link), stream);
    pet::write_truth(directory + "/truth.txt", run, config.gen);

    uint64_t counts[7] = {};
    for (const pet::TruthSingle& single : run.singles) ++counts[static_cast<unsigned>(single.status)];
    std::printf("singles %zu", run.singles.size());
    for (unsigned i = 0; i < 7; ++i)
      if (counts[i]) std::printf(" %s %llu", pet::status_name(static_cast<pet::SingleStatus>(i)),
                                 static_cast<unsigned long long>(counts[i]));
    std::printf("\nmarkers %zu characters per link %zu\n", run.markers.size(), run.links[0].codes.size());
    return 0;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "pet_gen: %s\n", error.what());
    return 1;
  }
}
