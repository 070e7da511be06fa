#include <algorithm>

#include "sdram.h"

namespace perf {

SdramPart::SdramPart(const SdramTiming& timing, int64_t urgent_clocks)
    : t_(timing), urgent_clocks_(urgent_clocks), next_refresh_(timing.refi) {}

// Column command time of a request if it were chosen now, with the
// precharge and activate it needs (-1 when not needed).
int64_t SdramPart::schedule(const MemRequest& r, int64_t now, int64_t& pre, int64_t& act) const {
  const Bank& b = bank_[r.bank];
  int64_t bus;
  if (r.write)
    bus = std::max(last_write_ + t_.burst, last_read_ + t_.cl + t_.burst + t_.turnaround);
  else
    bus = std::max(last_read_ + t_.burst, last_write_ + t_.burst);
  pre = act = -1;
  if (b.row == r.row) return std::max({now, bus, b.col_ready});
  int64_t ready = now;
  if (b.row >= 0) {
    pre = std::max(now, b.pre_ready);
    ready = pre + t_.rp;
  }
  act = std::max({ready, b.act_ready, last_act_ + t_.rrd});
  return std::max(act + t_.rcd, bus);
}

void SdramPart::refresh(int64_t clock) {
  int64_t at = clock;
  bool open = false;
  for (const Bank& b : bank_) {
    at = std::max(at, b.act_ready);
    if (b.row >= 0) {
      open = true;
      at = std::max(at, b.pre_ready);
    }
  }
  int64_t ref = open ? at + t_.rp : at;
  for (Bank& b : bank_) {
    b.row = -1;
    b.act_ready = ref + t_.rfc;
  }
  block_until_ = ref;
  busy_until_ = std::max(busy_until_, ref + t_.rfc);
  --refresh_pending_;
  ++refreshes;
}

// Arbiter: refresh when due, a write that has waited a line, then the fill
// that can start soonest, then the write that can start soonest.
void SdramPart::choose(int64_t clock) {
  if (has_next_ || clock < block_until_) return;
  if (refresh_pending_ > 0) {
    refresh(clock);
    return;
  }

  std::deque<MemRequest>* best = nullptr;
  int64_t best_col = 0, best_pre = -1, best_act = -1;
  bool best_urgent = false;
  auto consider = [&](std::deque<MemRequest>& q, bool fill) {
    if (q.empty() || q.front().arrive > clock) return;
    const MemRequest& r = q.front();
    bool is_urgent = !fill && clock - r.arrive >= urgent_clocks_;
    int64_t pre, act;
    int64_t col = schedule(r, clock, pre, act);
    int rank = is_urgent ? 0 : fill ? 1 : 2;
    int best_rank = !best ? 3 : best_urgent ? 0 : best->front().write ? 2 : 1;
    bool better = rank < best_rank;
    if (rank == best_rank) {
      if (rank == 0)
        better = r.deadline < best->front().deadline;
      else
        better = col < best_col || (col == best_col && r.arrive < best->front().arrive);
    }
    if (better) {
      best = &q;
      best_col = col;
      best_pre = pre;
      best_act = act;
      best_urgent = is_urgent;
    }
  };
  for (auto& q : writes) consider(q, false);
  for (auto& q : fills) consider(q, true);
  if (!best) return;

  next_ = best->front();
  best->pop_front();
  has_next_ = true;
  next_column_ = best_col;
  if (best_urgent) ++urgent;

  Bank& b = bank_[next_.bank];
  if (best_act >= 0) {
    b.row = next_.row;
    b.act = best_act;
    b.col_ready = best_act + t_.rcd;
    b.act_ready = best_act + t_.rc;
    last_act_ = best_act;
    ++row_misses;
  } else {
    ++row_hits;
  }
  if (next_.write != last_was_write_) ++turnarounds;
  last_was_write_ = next_.write;
  int64_t end = next_.write ? best_col + t_.burst : best_col + t_.cl + t_.burst;
  busy_until_ = std::max(busy_until_, end);
}

bool SdramPart::step(int64_t clock, Issue& issued) {
  // The refresh interval starts at the first clock of the run.
  if (!started_) {
    next_refresh_ = clock + t_.refi;
    started_ = true;
  }
  if (clock >= next_refresh_) {
    ++refresh_pending_;
    next_refresh_ += t_.refi;
  }
  choose(clock);
  if (!has_next_ || next_column_ != clock) return false;

  Bank& b = bank_[next_.bank];
  issued.request = next_;
  issued.column = clock;
  if (next_.write) {
    last_write_ = clock;
    b.pre_ready = std::max(b.act + t_.ras, clock + t_.burst - 1 + t_.wr);
    issued.done = clock + t_.burst;
    ++written;
  } else {
    last_read_ = clock;
    b.pre_ready = std::max(b.act + t_.ras, clock + int64_t(t_.burst));
    issued.done = clock + t_.cl + t_.burst + 1;
    ++reads;
  }
  has_next_ = false;
  choose(clock);
  return true;
}

}  // namespace perf
