#pragma once

#include <climits>
#include <deque>
#include <string>
#include <vector>

#include "model.h"
#include "sdram.h"

namespace perf {

struct Slot {
  int32_t key = -1;
  uint8_t part = 0;
  uint8_t requester = 0;   // eye that missed, 2 for the warm-up
  int64_t fill = 0;        // miss number that makes the slot's data valid
  int64_t stamp[kEyes] = {-1, -1};
  int64_t allocated = -1;  // time units of the last tag write
  int64_t visible = 0;     // time units from which lookups see the tile
};

// Direct-mapped band: tile (i, j) lives in slot (i, j mod R).
class Band {
 public:
  void init(int columns, int rows) {
    rows_ = rows;
    slots.assign(size_t(columns * rows), Slot());
  }
  int index(int i, int j) const { return i * rows_ + j % rows_; }
  int rows() const { return rows_; }
  void sweep() {
    for (Slot& s : slots) s = Slot();
  }

  std::vector<Slot> slots;

 private:
  int rows_ = 8;
};

struct FillWrite {
  int64_t arrive;          // time units when the whole tile is through the FIFO
  int part;
  int64_t sequence;
  int64_t born;
};

struct QueuedFragment {
  int64_t need[kLayers][kParts];
  int64_t ready;
  int line;
  bool last;
};

struct Histogram {
  std::vector<double> values;
  void add(double v) { values.push_back(v); }
  double mean() const;
  double max() const;
  double quantile(double q) const;
};

class Sim {
 public:
  Sim(const Config& cfg, const Case& c);
  int run(std::string& report);

 private:
  enum class Phase { Wait, Sweep, Warm, Run, Drain, Done };

  struct Eye {
    Phase phase = Phase::Wait;
    std::deque<QueuedFragment> queue;
    int64_t issued = 0;
    int64_t consumed = 0;
    int line = 0;
    bool line_open = false;
    LineGeom geom;
    size_t index = 0;
    int warm_line = 0;
    int lines_done = 0;

    int64_t occupancy_sum = 0;
    int64_t samples = 0;
    int64_t occupancy_max = 0;
    int64_t stall_queue = 0;
    int64_t stall_conflict = 0;
    int64_t stall_fifo = 0;
    int64_t stall_alloc = 0;
    int64_t head_wait = 0;
    int64_t lead_wait = 0;
    int64_t port_wait = 0;
    int64_t engine_wait = 0;
    int64_t engine_done = -1;        // time units when the engines finish the fragment's lookups
    int64_t engine_asked = -1;       // last clock in which the eye waited for an engine
    bool head_ready = false;
    bool port_taken = false;
  };

  struct Writing {
    int64_t frame;
    int buffer;
    int64_t remaining;
    bool queued;
  };

  struct Input {
    int64_t frame = 0;
    size_t next = 0;
    std::deque<Writing> writing;
  };

  struct TileEvent {
    int64_t offset;   // pixel clocks from the input frame start
    int64_t deadline; // pixel clocks from the input frame start
    int16_t i, j;
  };

  int64_t line_time(int frame, int line) const;
  const Pose& pose_at(int64_t t) const;
  int part_of(int i, int j) const { return (i + (i >> 2) + j) & 1; }
  bool in_use(int layer, const Slot& s) const;
  bool head_ready(int e, int64_t now) const;
  void fill_step(int64_t now);
  bool tag(int eye, const FragGeom& g, int64_t now, bool warm, int line, bool last);

  void warp_step(int64_t now);
  void eye_step(int e, int64_t now);
  void mem_step(int64_t clock);
  void input_events(int64_t clock);
  void write_done(int layer, int64_t frame);
  void frame_control(int64_t now);
  void close_frame(int frame);
  void note_tiles(const FragGeom& g, int line);

  std::string build_report();
  void write_trace() const;

  Config cfg_;
  const Case& case_;
  Band dir_[kLayers];
  std::vector<SdramPart> parts_;
  Eye eye_[kEyes];
  Input input_[kLayers];
  std::vector<TileEvent> events_[kLayers];

  int latched_[kLayers] = {-1, -1, -1};
  int published_[kLayers] = {0, 0, 0};
  int frame_ = 0;
  int64_t sweep_end_ = 0;
  int64_t start_ = 0;
  int64_t end_ = 0;
  std::vector<int> line_pose_;

  int64_t requests_[kLayers][kParts] = {};
  int64_t complete_seen_[kLayers][kParts] = {};
  std::deque<std::pair<int64_t, int64_t>> visible_[kLayers][kParts];
  std::deque<FillWrite> incoming_[kLayers];
  FillWrite writing_[kLayers];
  int write_left_[kLayers] = {};
  size_t incoming_max_[kLayers] = {};
  int port_turn_ = 0;
  size_t fifo_max_[kLayers][kParts] = {};
  int64_t allocated_[kLayers][4] = {};  // last allocation per tag bank

  // STATISTICS
  struct FrameStats {
    int64_t fills[kLayers] = {};
    int64_t warm_fills[kLayers] = {};
    int64_t merges[kLayers] = {};
    int64_t conflicts[kLayers] = {};
    int64_t repeats[kLayers] = {};
    int64_t warm_drops[kLayers] = {};
    int rows_needed[kLayers] = {};
    int rows_column[kLayers] = {};
    int rows_line[kLayers] = {};
    int64_t distinct[kLayers] = {};
    int64_t live_max[kLayers] = {};
    int live_line[kLayers] = {};
    double live_mean[kLayers] = {};
    int64_t splits = 0;
    int64_t pixels = 0;
  };
  std::vector<FrameStats> frames_;
  std::vector<int> first_[kLayers];
  std::vector<int> last_[kLayers];
  std::vector<int64_t> line_fills_[kLayers];
  std::vector<int> line_splits_;
  std::vector<int64_t> line_done_[kEyes];
  std::vector<int64_t> busy_[kParts];
  std::vector<int64_t> line_reads_[kParts];
  std::vector<int64_t> line_writes_[kParts];
  std::vector<int64_t> port_clocks_[kLayers];
  std::vector<int64_t> port_waits_[kEyes];
  int64_t conflict_clocks_[kLayers] = {};
  int64_t engine_clocks_[kLayers] = {};
  int64_t engine_until_[kLayers] = {};
  int engine_turn_[kLayers] = {};
  int64_t write_overflows_ = 0;
  int64_t write_slack_min_ = INT64_MAX;
  int64_t writes_done_[kLayers] = {};
  int64_t buffer_conflicts_ = 0;
  int64_t sweeps_ = 0;
  int64_t published_frames_[kLayers] = {};
  int64_t fill_latency_sum_ = 0;
  int64_t fill_latency_max_ = 0;
  int64_t fill_count_ = 0;
};

}  // namespace perf
