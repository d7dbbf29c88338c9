#pragma once

#include <iosfwd>
#include <string>
#include <vector>

#include "generator.h"
#include "model.h"

namespace pet {

// link stream file: '//' header lines, then one 3-digit hex code group per
// line (bit 9 first on the line), so $readmemh can load it as it is
void write_link_stream(const std::string& path, const LinkStream& stream);
LinkStream read_link_stream(const std::string& path);
std::string link_stream_name(unsigned link);  // link_00.hex

void write_truth(const std::string& path, const LinkRun& run, const GenConfig& config);
void write_truth_singles(std::ostream& out, const std::vector<TruthSingle>& singles);

// lane events and frame boundaries, as pet_model reads and writes them
std::vector<LaneEvent> read_lane_events(const std::string& path);
void write_lane_events(std::ostream& out, const std::vector<LaneEvent>& events);
std::vector<int64_t> read_boundaries(const std::string& path);
void write_boundaries(std::ostream& out, const std::vector<int64_t>& boundaries);

// pet_model outputs, one file each in a directory
void write_model_outputs(const std::string& directory, const Model& model);

const char* status_name(SingleStatus status);
const char* cause_name(LossCause cause);
const char* event_name(LaneEventType type);

}  // namespace pet
