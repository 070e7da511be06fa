#pragma once

#include <deque>

#include "model.h"

namespace perf {

struct MemRequest {
  bool write = false;
  int client = 0;          // layer of a fill, input of a write
  int bank = 0;
  int row = 0;
  int64_t arrive = 0;      // first clock at which the port sees it
  int64_t deadline = 0;    // writes: last clock before staging is overwritten
  int64_t sequence = 0;    // fills: count in the (layer, part) stream
  int64_t frame = 0;       // writes: input frame
  int64_t born = 0;        // fills: time units when the tag stage sent it
};

struct Issue {
  MemRequest request;
  int64_t column = 0;      // clock of the READ or WRITE command
  int64_t done = 0;        // clock at which the fill is in the stores or the write has left staging
};

class SdramPart {
 public:
  SdramPart(const SdramTiming& timing, int64_t urgent_clocks);

  std::deque<MemRequest> fills[kLayers];
  std::deque<MemRequest> writes[kLayers];

  // Advances one clock. Returns true when a column command issued.
  bool step(int64_t clock, Issue& issued);
  bool busy(int64_t clock) const { return clock < busy_until_ || has_next_; }

  int64_t reads = 0;
  int64_t written = 0;
  int64_t row_hits = 0;
  int64_t row_misses = 0;
  int64_t turnarounds = 0;
  int64_t refreshes = 0;
  int64_t urgent = 0;

 private:
  struct Bank {
    int row = -1;
    int64_t act = -1000;
    int64_t pre_ready = 0;
    int64_t act_ready = 0;
    int64_t col_ready = 0;
  };

  int64_t schedule(const MemRequest& r, int64_t now, int64_t& pre, int64_t& act) const;
  void choose(int64_t clock);
  void refresh(int64_t clock);

  SdramTiming t_;
  int64_t urgent_clocks_;
  Bank bank_[4];
  int64_t last_act_ = -1000;
  int64_t last_read_ = -1000;
  int64_t last_write_ = -1000;
  bool last_was_write_ = false;
  int64_t next_refresh_;
  bool started_ = false;
  int refresh_pending_ = 0;
  int64_t block_until_ = 0;
  int64_t busy_until_ = 0;

  bool has_next_ = false;
  MemRequest next_;
  int64_t next_column_ = 0;
};

}  // namespace perf
