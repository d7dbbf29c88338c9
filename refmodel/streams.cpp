#include "streams.h"

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace pet {

namespace {

std::ofstream open_output(const std::string& path) {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  return file;
}

std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "%0*" PRIx64, digits, value);
  return text;
}

const char* kStatusNames[] = {"sent", "crc_error", "code_error", "order_error", "lost", "queued", "dropped"};
const char* kCauseNames[] = {"timeout", "link_reset", "late_lane", "code_errors"};
const char* kEventNames[] = {"leave", "join", "complete", "flush"};

LossCause cause_from(const std::string& text) {
  for (unsigned i = 0; i < 4; ++i)
    if (text == kCauseNames[i]) return static_cast<LossCause>(i);
  throw std::runtime_error("unknown loss cause " + text);
}

}  // namespace

const char* status_name(SingleStatus status) { return kStatusNames[static_cast<unsigned>(status)]; }
const char* cause_name(LossCause cause) { return kCauseNames[static_cast<unsigned>(cause)]; }
const char* event_name(LaneEventType type) { return kEventNames[static_cast<unsigned>(type)]; }

std::string link_stream_name(unsigned link) {
  char text[32];
  std::snprintf(text, sizeof text, "link_%02u.hex", link);
  return text;
}

void write_link_stream(const std::string& path, const LinkStream& stream) {
  std::ofstream file = open_output(path);
  file << "// pet link stream\n"
       << "// link " << stream.link << "\n"
       << "// phase_ps " << stream.phase_ps << "\n"
       << "// char_ps " << kCharPs << "\n"
       << "// chars " << stream.codes.size() << "\n";
  std::string text;
  text.reserve(stream.codes.size() * 4);
  char code[8];
  for (uint16_t value : stream.codes) {
    std::snprintf(code, sizeof code, "%03x\n", value & 0x3FF);
    text += code;
  }
  file << text;
}

LinkStream read_link_stream(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  LinkStream stream;
  std::string line;
  bool have_link = false;
  int64_t declared = -1;
  while (std::getline(file, line)) {
    if (line.empty()) continue;
    if (line.compare(0, 2, "//") == 0) {
      std::istringstream words(line.substr(2));
      std::string key;
      words >> key;
      if (key == "link") {
        words >> stream.link;
        have_link = true;
      } else if (key == "phase_ps") {
        words >> stream.phase_ps;
      } else if (key == "chars") {
        words >> declared;
      }
      continue;
    }
    size_t used = 0;
    unsigned long value = std::stoul(line, &used, 16);
    if (used != line.size() || value > 0x3FF) throw std::runtime_error(path + ": bad code group " + line);
    stream.codes.push_back(static_cast<uint16_t>(value));
  }
  if (!have_link) throw std::runtime_error(path + ": no link header");
  if (declared >= 0 && static_cast<size_t>(declared) != stream.codes.size())
    throw std::runtime_error(path + ": character count differs from header");
  return stream;
}

void write_truth_singles(std::ostream& out, const std::vector<TruthSingle>& singles) {
  for (const TruthSingle& single : singles) {
    out << "single " << single.id << ' ' << unsigned(single.module) << ' ' << single.crystal << ' '
        << single.energy << ' ' << (single.pileup ? 1 : 0) << ' ' << single.stamp << ' ' << single.partner
        << ' ' << status_name(single.status) << ' ' << single.char_index << '\n';
  }
}

void write_truth(const std::string& path, const LinkRun& run, const GenConfig& config) {
  std::ofstream file = open_output(path);
  file << "// pet truth\n";
  for (const LinkStream& stream : run.links) {
    file << "link " << stream.link << " phase_ps " << stream.phase_ps << " latency_ns " << stream.latency_ns
         << " offset " << config.offset_fine[stream.link] << " frames " << stream.frames_sent << " max_queue "
         << stream.max_queue << " utilization " << stream.utilization << '\n';
  }
  for (const TruthMarker& marker : run.markers)
    file << "marker " << marker.link << ' ' << marker.coarse << ' ' << marker.char_index << ' '
         << (marker.lost ? 1 : 0) << '\n';
  write_truth_singles(file, run.singles);
}

std::vector<LaneEvent> read_lane_events(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<LaneEvent> events;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    if (line.compare(0, 2, "//") == 0) continue;
    std::istringstream words(line);
    std::string type;
    if (!(words >> type)) continue;
    LaneEvent event;
    if (type == "leave") event.type = LaneEventType::leave;
    else if (type == "join") event.type = LaneEventType::join;
    else if (type == "complete") event.type = LaneEventType::complete;
    else if (type == "flush") event.type = LaneEventType::flush;
    else throw std::runtime_error(path + ":" + std::to_string(number) + ": unknown event " + type);
    bool read = event.type == LaneEventType::flush ? static_cast<bool>(words >> event.time)
                                                   : (words >> event.lane >> event.time) && event.lane < kModules;
    if (!read) throw std::runtime_error(path + ":" + std::to_string(number) + ": bad event");
    if (event.type == LaneEventType::leave) {
      std::string cause;
      if (!(words >> cause)) throw std::runtime_error(path + ":" + std::to_string(number) + ": leave needs a cause");
      event.cause = cause_from(cause);
    }
    std::string extra;
    if (words >> extra) throw std::runtime_error(path + ":" + std::to_string(number) + ": trailing text");
    events.push_back(event);
  }
  return events;
}

void write_lane_events(std::ostream& out, const std::vector<LaneEvent>& events) {
  for (const LaneEvent& event : events) {
    out << event_name(event.type) << ' ';
    if (event.type != LaneEventType::flush) out << event.lane << ' ';
    out << event.time;
    if (event.type == LaneEventType::leave) out << ' ' << cause_name(event.cause);
    out << '\n';
  }
}

std::vector<int64_t> read_boundaries(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<int64_t> list;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.compare(0, 2, "//") == 0) continue;
    std::istringstream words(line);
    std::string key;
    int64_t value = 0;
    if (!(words >> key)) continue;
    if (key != "boundary" || !(words >> value))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'boundary <coarse>'");
    list.push_back(value);
  }
  return list;
}

void write_boundaries(std::ostream& out, const std::vector<int64_t>& boundaries) {
  for (int64_t boundary : boundaries) out << "boundary " << boundary << '\n';
}

void write_model_outputs(const std::string& directory, const Model& model) {
  const std::string base = directory + "/";

  {
    std::ofstream file = open_output(base + "fifo.txt");
    for (unsigned l = 0; l < kModules; ++l)
      for (const FifoRecord& record : model.fifo_items()[l]) {
        Word72 word = fifo_word(record.item);
        file << l << ' ' << record.char_index << ' ' << hex(word.high, 2) << hex(word.low, 16) << '\n';
      }
  }
  if (model.config().keep_merged) {
    std::ofstream file = open_output(base + "merged.txt");
    for (const MergedRecord& record : model.merged()) {
      const MergedItem& item = record.item;
      file << (item.single ? 1 : 0) << ' ' << unsigned(item.module) << ' ' << hex(item.time, 8) << ' '
           << item.crystal << ' ' << item.energy << ' ' << hex(item.coarse_hi, 6) << '\n';
    }
  }
  {
    std::ofstream file = open_output(base + "prompts.txt");
    for (const PromptRecord& record : model.prompts())
      file << hex(record.prompt.coarse_time, 12) << ' ' << hex(record.prompt.event.bits(), 10) << '\n';
  }
  {
    std::ofstream file = open_output(base + "packets.txt");
    for (const Packet& packet : model.packets()) {
      file << packet.sequence << ' ' << packet.lane << ' ' << packet.events.size() << ' '
           << hex(packet.coarse_time, 12) << ' ' << hex(packet.crc(), 4);
      for (const PromptEvent& event : packet.events) file << ' ' << hex(event.bits(), 10);
      file << '\n';
    }
  }
  {
    std::ofstream file = open_output(base + "bins.txt");
    for (const FrameResult& frame : model.frames())
      for (const auto& bin : frame.bins) {
        unsigned bank = bank_index(bin.first);
        file << frame.index << ' ' << hex(bin.first, 5) << ' ' << bank << ' ' << bank_port(bank) << ' '
             << hex(device_address(bin.first), 5) << ' ' << bin.second << '\n';
      }
  }
  {
    std::ofstream file = open_output(base + "counters.txt");
    for (unsigned l = 0; l < kModules; ++l) {
      const LinkMonitors& m = model.links()[l];
      const std::pair<const char*, uint64_t> values[] = {
          {"characters", m.characters}, {"frames", m.frames}, {"singles", m.singles},
          {"markers", m.markers}, {"crc_errors", m.crc_errors}, {"code_errors", m.code_errors},
          {"disparity_errors", m.disparity_errors}, {"framing_errors", m.framing_errors},
          {"order_errors", m.order_errors}, {"unjoined_drops", m.unjoined_drops}, {"locks", m.locks},
          {"loss_timeout", m.losses[0]}, {"loss_link_reset", m.losses[1]}, {"loss_late_lane", m.losses[2]},
          {"loss_code_errors", m.losses[3]}};
      for (const auto& value : values) file << "link " << l << ' ' << value.first << ' ' << value.second << '\n';
    }
    for (const FrameResult& frame : model.frames()) {
      const FrameMonitors& m = frame.monitors;
      file << "frame " << frame.index << " parity " << (frame.parity ? 1 : 0) << '\n';
      const std::pair<const char*, uint64_t> values[] = {
          {"openers", m.openers}, {"openers_empty_delayed", m.openers_empty_delayed},
          {"empty_openers", m.empty_openers}, {"prompts", m.prompts}, {"multiples", m.multiples},
          {"acceptance_rejects", m.acceptance_rejects}, {"increments", m.increments},
          {"saturated", m.saturated}, {"flushes", m.flushes}, {"delay_line_flushed", m.delay_line_flushed},
          {"sweep_singles", m.sweep_singles}};
      for (const auto& value : values)
        file << "frame " << frame.index << ' ' << value.first << ' ' << value.second << '\n';
      for (unsigned module = 0; module < kModules; ++module) {
        const std::pair<const char*, uint64_t> per_module[] = {
            {"singles", m.singles[module]}, {"tokens", m.tokens[module]},
            {"drop_pileup", m.drop_pileup[module]}, {"drop_energy_low", m.drop_energy_low[module]},
            {"drop_energy_high", m.drop_energy_high[module]}, {"late", m.late[module]},
            {"dead_ticks", m.dead_ticks[module]}};
        for (const auto& value : per_module)
          file << "frame " << frame.index << " module " << module << ' ' << value.first << ' ' << value.second
               << '\n';
      }
    }
    file << "model coarse_hi_mismatches " << model.coarse_hi_mismatches() << '\n';
  }
  {
    std::ofstream file = open_output(base + "events.txt");
    write_lane_events(file, model.lane_events());
  }
  {
    std::ofstream file = open_output(base + "boundaries.txt");
    write_boundaries(file, model.boundaries());
  }
  if (model.config().image == Image::service) {
    std::ofstream peaks = open_output(base + "peaks.txt");
    std::ofstream solver = open_output(base + "solver.txt");
    for (const FrameResult& frame : model.frames()) {
      for (const PeakResult& peak : frame.peaks)
        peaks << frame.index << ' ' << peak.pair << ' ' << (peak.valid ? 1 : 0) << ' ' << (peak.sign ? 1 : 0)
              << ' ' << peak.step << ' ' << peak.count << ' ' << peak.delta << ' ' << peak.significance << '\n';
      const SolverResult& result = frame.solver;
      solver << "frame " << frame.index << " converged " << (result.converged ? 1 : 0) << " sweeps " << result.sweeps
             << " pairs " << result.pairs_used << " rms " << result.rms_residual << '\n';
      for (unsigned module = 0; module < kModules; ++module)
        solver << "frame " << frame.index << " module " << module << " status "
               << static_cast<unsigned>(result.status[module]) << " x " << result.x[module] << " rounded "
               << result.delay_rounded[module] << " register " << result.offset_register[module] << " double "
               << result.delay[module]
               << '\n';
    }
  }
}

}  // namespace pet
