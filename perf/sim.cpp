#include "sim.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdarg>

namespace perf {

namespace {

int64_t ceil_div(int64_t a, int64_t b) { return a >= 0 ? (a + b - 1) / b : -((-a) / b); }

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

double us(int64_t units) { return double(units) / double(kUnitsPerUs); }

}  // namespace

// HISTOGRAM
double Histogram::mean() const {
  if (values.empty()) return 0;
  double s = 0;
  for (double v : values) s += v;
  return s / double(values.size());
}

double Histogram::max() const {
  return values.empty() ? 0 : *std::max_element(values.begin(), values.end());
}

double Histogram::quantile(double q) const {
  if (values.empty()) return 0;
  std::vector<double> v = values;
  size_t k = std::min(v.size() - 1, size_t(q * double(v.size())));
  std::nth_element(v.begin(), v.begin() + long(k), v.end());
  return v[k];
}

// SETUP
Sim::Sim(const Config& cfg, const Case& c) : cfg_(cfg), case_(c) {
  for (int layer = 0; layer < kLayers; ++layer) {
    dir_[layer].init(kTileCols[layer], cfg.rows[layer]);
    first_[layer].assign(256 * 256, -1);
    last_[layer].assign(256 * 256, -1);
  }
  int64_t urgent = int64_t(cfg.urgent_lines) * kLineUnits / kMemPeriod;
  for (int p = 0; p < kParts; ++p) parts_.emplace_back(cfg.sdram, urgent);

  // Tile completions of one input frame, in arrival order.
  for (int layer = 0; layer < kLayers; ++layer) {
    int w = kTileW[layer], h = kTileH[layer];
    for (int i = 0; i < kTileCols[layer]; ++i) {
      int o = (i % 4) * h / 4;
      for (int j = 0; j < kTileRows[layer]; ++j) {
        int top = j * h - o;
        if (top + h - 1 < 0 || top > kActiveLines - 1) continue;
        int last_row = std::min(top + h - 1, kActiveLines - 1);

        TileEvent e;
        e.offset = int64_t(last_row) * kLineClocks + i * w + w - 1 + 2;
        // Staging holds two tile rows, so a tile must leave within h line periods.
        e.deadline = e.offset + int64_t(h) * kLineClocks;
        e.i = int16_t(i);
        e.j = int16_t(j);
        events_[layer].push_back(e);
      }
    }
    std::sort(events_[layer].begin(), events_[layer].end(),
              [](const TileEvent& a, const TileEvent& b) { return a.offset < b.offset; });
  }

  start_ = line_time(0, cfg.first_line) - int64_t(cfg.latch_lead_lines + 4) * kLineUnits;
  end_ = line_time(cfg.frames - 1, cfg.last_line) + 2 * kLineUnits;
  for (int layer = 0; layer < kLayers; ++layer) {
    int64_t phase = int64_t(cfg.input_phase[layer] * double(kFrameUnits));
    input_[layer].frame = floor_div(start_ - phase, kFrameUnits);
  }

  size_t lines = size_t(cfg.frames) * kActiveLines;
  for (int layer = 0; layer < kLayers; ++layer) line_fills_[layer].assign(lines, 0);
  line_splits_.assign(lines, 0);
  for (int e = 0; e < kEyes; ++e) line_done_[e].assign(lines, -1);
  size_t periods = size_t((end_ - start_) / kLineUnits + 2);
  for (int p = 0; p < kParts; ++p) {
    busy_[p].assign(periods, 0);
    line_reads_[p].assign(periods, 0);
    line_writes_[p].assign(periods, 0);
  }
  for (int layer = 0; layer < kLayers; ++layer) port_clocks_[layer].assign(periods, 0);
  for (int e = 0; e < kEyes; ++e) port_waits_[e].assign(periods, 0);
  line_pose_.assign(kActiveLines, -1);
}

// Frame 0 starts one frame after time zero, so every clock count of a run is positive.
int64_t Sim::line_time(int frame, int line) const {
  return int64_t(frame + 1) * kFrameUnits + int64_t(line) * kLineUnits;
}

const Pose& Sim::pose_at(int64_t t) const {
  int64_t k = (t - start_) / (kUnitsPerUs * 1000);
  k = std::max<int64_t>(0, std::min<int64_t>(k, int64_t(case_.poses.size()) - 1));
  return case_.poses[size_t(k)];
}

// TAG STAGE
// A slot is in use while a queued fragment of either eye refers to it or its
// fill has not completed.
bool Sim::in_use(int layer, const Slot& s) const {
  for (int e = 0; e < kEyes; ++e)
    if (s.stamp[e] >= eye_[e].consumed) return true;
  return s.fill > complete_seen_[layer][s.part];
}

// Looks up every tile of a fragment. Either all lookups take effect or the
// fragment stalls in the tag stage and nothing changes.
bool Sim::tag(int eye, const FragGeom& g, int64_t now, bool warm, int line, bool last) {
  Eye& E = eye_[eye];
  if (!warm && E.queue.size() >= size_t(cfg_.queue_depth)) {
    ++E.stall_queue;
    return false;
  }

  struct Plan {
    int layer, slot, part;
    int32_t key;
    bool miss, conflict, repeat;
  };
  Plan plan[kLayers * 4];
  int n = 0;
  int new_requests[kLayers][kParts] = {};
  for (int layer = 0; layer < kLayers; ++layer) {
    for (int k = 0; k < g.count[layer]; ++k) {
      int i = g.tile[layer][k].i, j = g.tile[layer][k].j;
      int32_t key = tile_key(latched_[layer], i, j);
      int index = dir_[layer].index(i, j);
      const Slot& s = dir_[layer].slots[size_t(index)];

      // One tag write port per tag bank. When eye 0 allocated there in this
      // clock, eye 1 looks up again in the next clock.
      int bank = (i & 1) | ((j & 1) << 1);
      bool taken = eye == 1 && allocated_[layer][bank] == now;
      bool seen = s.key == key && (cfg_.bypass || now >= s.visible);
      if (seen) {
        if (taken && s.allocated == now) {
          ++E.stall_alloc;
          return false;
        }
        plan[n++] = Plan{layer, index, 0, key, false, false, false};
        continue;
      }
      if (taken) {
        ++E.stall_alloc;
        return false;
      }

      // Without the bypass a lookup still reads the tag from before the
      // allocation, so it misses the same tile again.
      bool repeat = s.key == key;
      bool conflict = !repeat && s.key >= 0;
      int p = part_of(i, j);
      if (int(parts_[size_t(p)].fills[layer].size()) + new_requests[layer][p] >= cfg_.fifo_depth) {
        ++E.stall_fifo;
        return false;
      }
      ++new_requests[layer][p];
      plan[n++] = Plan{layer, index, p, key, true, conflict, repeat};
    }
  }

  // Each layer has one engine that takes the misses and conflict checks of
  // both eyes one at a time. The fragment waits until the engines of its
  // layers have done its lookups.
  int64_t work[kLayers] = {};
  for (int k = 0; k < n; ++k)
    if (plan[k].miss) work[plan[k].layer] += plan[k].conflict ? cfg_.check_clocks : cfg_.miss_clocks;
  bool engine = false;
  for (int layer = 0; layer < kLayers; ++layer) engine = engine || work[layer] > 0;
  if (engine && E.engine_done < 0) {
    // Eyes in turn when both wait for an engine
    const Eye& other = eye_[1 - eye];
    for (int layer = 0; layer < kLayers; ++layer) {
      bool yield = engine_turn_[layer] != eye && other.engine_asked == now - kWarpPeriod;
      if (work[layer] > 0 && (engine_until_[layer] > now || yield)) {
        ++E.engine_wait;
        E.engine_asked = now;
        return false;
      }
    }
    int64_t done = now;
    for (int layer = 0; layer < kLayers; ++layer) {
      if (work[layer] == 0) continue;
      engine_until_[layer] = now + work[layer] * kWarpPeriod;
      engine_clocks_[layer] += work[layer];
      engine_turn_[layer] = 1 - eye;
      done = std::max(done, engine_until_[layer] - kWarpPeriod);
    }
    E.engine_done = done;
  }
  if (engine && now < E.engine_done) {
    ++E.engine_wait;
    return false;
  }

  // Conflict misses are decided on the stamps now. A slot still in use holds
  // the eye, and its engine, or drops the tile of a warm-up lookup.
  FrameStats& fs = frames_.back();
  for (int k = 0; k < n; ++k) {
    const Plan& pl = plan[k];
    if (!pl.conflict || !in_use(pl.layer, dir_[pl.layer].slots[size_t(pl.slot)])) continue;
    if (warm) continue;
    ++E.stall_conflict;
    ++conflict_clocks_[pl.layer];
    engine_until_[pl.layer] = std::max(engine_until_[pl.layer], now + kWarpPeriod);
    return false;
  }
  if (warm) {
    int kept = 0;
    for (int k = 0; k < n; ++k) {
      const Plan& pl = plan[k];
      if (pl.conflict && in_use(pl.layer, dir_[pl.layer].slots[size_t(pl.slot)])) {
        ++fs.warm_drops[pl.layer];
        continue;
      }
      plan[kept++] = pl;
    }
    n = kept;
  }
  E.engine_done = -1;

  QueuedFragment q{};
  q.ready = now + cfg_.tag_latency * kWarpPeriod;
  q.line = line;
  q.last = last;
  for (int k = 0; k < n; ++k) {
    const Plan& pl = plan[k];
    Slot& s = dir_[pl.layer].slots[size_t(pl.slot)];
    if (pl.miss) {
      if (!pl.repeat) {
        s.stamp[0] = s.stamp[1] = -1;
        s.visible = now + cfg_.tag_delay * kWarpPeriod;
      }
      s.key = pl.key;
      s.part = uint8_t(pl.part);
      s.requester = uint8_t(warm ? 2 : eye);
      s.fill = ++requests_[pl.layer][pl.part];
      s.allocated = now;
      int i = pl.key & 255, j = (pl.key >> 8) & 255;
      allocated_[pl.layer][(i & 1) | ((j & 1) << 1)] = now;
      MemRequest r;
      r.client = pl.layer;
      r.bank = (i >> 2) & 3;
      r.row = kRowBase[pl.layer] + latched_[pl.layer] * kTileRows[pl.layer] + j;
      r.arrive = ceil_div(now, kMemPeriod) + 3;
      r.sequence = s.fill;
      r.born = now;
      std::deque<MemRequest>& fifo = parts_[size_t(pl.part)].fills[pl.layer];
      fifo.push_back(r);
      fifo_max_[pl.layer][pl.part] = std::max(fifo_max_[pl.layer][pl.part], fifo.size());
      if (warm)
        ++fs.warm_fills[pl.layer];
      else
        ++line_fills_[pl.layer][size_t(frame_) * kActiveLines + size_t(line)];
      ++fs.fills[pl.layer];
      if (pl.conflict) ++fs.conflicts[pl.layer];
      if (pl.repeat) ++fs.repeats[pl.layer];
    } else if (s.fill > complete_seen_[pl.layer][s.part] && s.requester != eye) {
      ++fs.merges[pl.layer];
    }
    if (s.fill > complete_seen_[pl.layer][s.part])
      q.need[pl.layer][s.part] = std::max(q.need[pl.layer][s.part], s.fill);
    if (!warm) s.stamp[eye] = E.issued;
  }
  if (!warm) {
    E.queue.push_back(q);
    ++E.issued;
    note_tiles(g, line);
  }
  return true;
}

void Sim::note_tiles(const FragGeom& g, int line) {
  for (int layer = 0; layer < kLayers; ++layer) {
    for (int k = 0; k < g.count[layer]; ++k) {
      size_t t = size_t(g.tile[layer][k].j) * 256 + size_t(g.tile[layer][k].i);
      if (first_[layer][t] < 0) first_[layer][t] = line;
      last_[layer][t] = std::max(last_[layer][t], line);
    }
  }
}

// WARP DOMAIN
void Sim::eye_step(int e, int64_t now) {
  Eye& E = eye_[e];

  // Queue head, unless a fill has its store port in this clock
  if (E.head_ready && !E.port_taken) {
    const QueuedFragment& h = E.queue.front();
    if (h.last) {
      line_done_[e][size_t(frame_) * kActiveLines + size_t(h.line)] =
          now + cfg_.datapath_latency * kWarpPeriod;
      ++E.lines_done;
    }
    E.queue.pop_front();
    ++E.consumed;
  } else if (!E.queue.empty() && E.queue.front().ready <= now && !E.head_ready) {
    ++E.head_wait;
  }
  if (E.phase == Phase::Run || E.phase == Phase::Drain) {
    E.occupancy_sum += int64_t(E.queue.size());
    ++E.samples;
    E.occupancy_max = std::max(E.occupancy_max, int64_t(E.queue.size()));
  }

  // Warm-up walk
  if (E.phase == Phase::Warm) {
    if (!E.line_open) {
      const Pose& pose = case_.schedule.empty() ? pose_at(now)
                                                : case_.poses[size_t(case_.schedule[size_t(E.warm_line)])];
      line_fragments(case_, e, pose, E.warm_line, E.geom);
      E.index = 0;
      E.line_open = true;
    }
    if (E.index < E.geom.frags.size() &&
        tag(e, E.geom.frags[E.index], now, true, E.warm_line, false))
      ++E.index;
    if (E.index == E.geom.frags.size()) {
      E.line_open = false;
      if (++E.warm_line >= std::min(cfg_.first_line + cfg_.warm_lines, cfg_.last_line + 1)) {
        E.phase = Phase::Run;
        E.line = cfg_.first_line;
      }
    }
    return;
  }

  // Line issue
  if (E.phase == Phase::Run) {
    if (!E.line_open) {
      if (now < line_time(frame_, E.line - cfg_.lead) + 3 * kWarpPeriod) {
        ++E.lead_wait;
        return;
      }
      int& pose = line_pose_[size_t(E.line)];
      if (pose < 0 && !case_.schedule.empty()) pose = case_.schedule[size_t(E.line)];
      if (pose < 0) {
        const Pose& p = pose_at(now);
        pose = int(&p - case_.poses.data());
      }
      line_fragments(case_, e, case_.poses[size_t(pose)], E.line, E.geom);
      line_splits_[size_t(frame_) * kActiveLines + size_t(E.line)] += E.geom.splits;
      frames_.back().splits += E.geom.splits;
      frames_.back().pixels += kWidth;
      E.index = 0;
      E.line_open = true;
    }
    size_t count = E.geom.frags.size();
    if (tag(e, E.geom.frags[E.index], now, false, E.line, E.index + 1 == count)) ++E.index;
    if (E.index == count) {
      E.line_open = false;
      if (++E.line > cfg_.last_line) E.phase = Phase::Drain;
    }
    return;
  }

  if (E.phase == Phase::Drain && E.queue.empty()) E.phase = Phase::Done;
}

void Sim::frame_control(int64_t now) {
  if (frame_ >= cfg_.frames) return;
  Phase p0 = eye_[0].phase, p1 = eye_[1].phase;

  if (p0 == Phase::Done && p1 == Phase::Done) {
    close_frame(frame_);
    ++frame_;
    for (Eye& E : eye_) E.phase = Phase::Wait;
    return;
  }

  if (p0 == Phase::Wait && p1 == Phase::Wait &&
      now >= line_time(frame_, cfg_.first_line) - int64_t(cfg_.latch_lead_lines) * kLineUnits) {
    int sweep = 0;
    for (int layer = 0; layer < kLayers; ++layer) {
      if (published_[layer] == latched_[layer]) continue;
      latched_[layer] = published_[layer];
      dir_[layer].sweep();
      ++sweeps_;
      sweep = std::max(sweep, int(dir_[layer].slots.size()));
    }
    sweep_end_ = now + sweep * kWarpPeriod;
    frames_.emplace_back();
    for (int layer = 0; layer < kLayers; ++layer) {
      std::fill(first_[layer].begin(), first_[layer].end(), -1);
      std::fill(last_[layer].begin(), last_[layer].end(), -1);
    }
    std::fill(line_pose_.begin(), line_pose_.end(), -1);
    for (Eye& E : eye_) E.phase = Phase::Sweep;
    return;
  }

  if (p0 == Phase::Sweep && now >= sweep_end_) {
    for (Eye& E : eye_) {
      E.phase = Phase::Warm;
      E.warm_line = cfg_.first_line;
      E.line_open = false;
    }
  }
}

bool Sim::head_ready(int e, int64_t now) const {
  const Eye& E = eye_[e];
  if (E.queue.empty()) return false;
  const QueuedFragment& h = E.queue.front();
  if (h.ready > now) return false;
  for (int layer = 0; layer < kLayers; ++layer)
    for (int p = 0; p < kParts; ++p)
      if (h.need[layer][p] > complete_seen_[layer][p]) return false;
  return true;
}

// FILL WRITES
// Each layer writes one tile at a time into its store. In a store that both
// eyes read, the write takes one eye's port for its clocks, the port of an
// eye that is not reading when there is one, otherwise the eyes in turn.
void Sim::fill_step(int64_t now) {
  size_t period = size_t((now - start_) / kLineUnits);
  bool shared = false;
  for (int layer = 0; layer < kLayers; ++layer) {
    std::deque<FillWrite>& in = incoming_[layer];
    incoming_max_[layer] = std::max(incoming_max_[layer], in.size());
    if (write_left_[layer] == 0 && !in.empty() && in.front().arrive <= now) {
      writing_[layer] = in.front();
      in.pop_front();
      write_left_[layer] = kFillClocks[layer];
    }
    if (write_left_[layer] > 0 && cfg_.copies[layer] == 1) shared = true;
  }

  if (shared) {
    bool waiting[kEyes] = {!eye_[0].head_ready, !eye_[1].head_ready};
    int e;
    if (waiting[0] != waiting[1]) {
      e = waiting[0] ? 0 : 1;
    } else {
      e = port_turn_;
      port_turn_ ^= 1;
    }
    if (!waiting[e]) {
      eye_[e].port_taken = true;
      ++eye_[e].port_wait;
      ++port_waits_[e][period];
    }
  }

  for (int layer = 0; layer < kLayers; ++layer) {
    if (write_left_[layer] == 0) continue;
    if (cfg_.copies[layer] == 1) ++port_clocks_[layer][period];
    if (--write_left_[layer] > 0) continue;

    // Completion counted in clk_warp, seen by the queue heads in the next clock
    const FillWrite& w = writing_[layer];
    int64_t seen = now + kWarpPeriod;
    visible_[layer][w.part].push_back({seen, w.sequence});
    int64_t latency = seen - w.born;
    fill_latency_sum_ += latency;
    fill_latency_max_ = std::max(fill_latency_max_, latency);
    ++fill_count_;
  }
}

void Sim::warp_step(int64_t now) {
  for (int layer = 0; layer < kLayers; ++layer) {
    for (int p = 0; p < kParts; ++p) {
      auto& v = visible_[layer][p];
      while (!v.empty() && v.front().first <= now) {
        complete_seen_[layer][p] = v.front().second;
        v.pop_front();
      }
    }
  }
  frame_control(now);
  for (int e = 0; e < kEyes; ++e) {
    eye_[e].head_ready = head_ready(e, now);
    eye_[e].port_taken = false;
  }
  fill_step(now);
  for (int e = 0; e < kEyes; ++e) eye_step(e, now);
}

// MEMORY DOMAIN
void Sim::write_done(int layer, int64_t frame) {
  Input& in = input_[layer];
  for (auto w = in.writing.begin(); w != in.writing.end(); ++w) {
    if (w->frame != frame) continue;
    if (--w->remaining == 0 && w->queued) {
      published_[layer] = w->buffer;
      ++published_frames_[layer];
      in.writing.erase(w);
    }
    return;
  }
}

void Sim::input_events(int64_t clock) {
  for (int layer = 0; layer < kLayers; ++layer) {
    Input& in = input_[layer];
    int64_t phase = int64_t(cfg_.input_phase[layer] * double(kFrameUnits));
    for (;;) {
      const TileEvent& ev = events_[layer][in.next];
      int64_t frame_start = phase + in.frame * kFrameUnits;
      int64_t t = frame_start + ev.offset * kPixPeriod;
      int64_t arrive = ceil_div(t, kMemPeriod) + 3;
      if (t >= start_ && arrive > clock) break;
      if (in.writing.empty() || in.writing.back().frame != in.frame) {
        int b = 0;
        while (b == published_[layer] || b == latched_[layer]) ++b;
        for (const Writing& w : in.writing)
          if (w.buffer == b) ++buffer_conflicts_;
        in.writing.push_back(Writing{in.frame, b, int64_t(events_[layer].size()), false});
      }
      Writing& w = in.writing.back();
      if (t < start_) {
        // Written before the run started
        --w.remaining;
      } else {
        MemRequest r;
        r.write = true;
        r.client = layer;
        r.bank = (ev.i >> 2) & 3;
        r.row = kRowBase[layer] + w.buffer * kTileRows[layer] + ev.j;
        r.arrive = arrive;
        r.deadline = (frame_start + ev.deadline * kPixPeriod) / kMemPeriod;
        r.frame = in.frame;
        parts_[size_t(part_of(ev.i, ev.j))].writes[layer].push_back(r);
      }
      if (++in.next == events_[layer].size()) {
        in.next = 0;
        ++in.frame;
        w.queued = true;
        if (w.remaining == 0) {
          published_[layer] = w.buffer;
          ++published_frames_[layer];
          in.writing.pop_back();
        }
      }
    }
  }
}

void Sim::mem_step(int64_t clock) {
  input_events(clock);
  int64_t now = clock * kMemPeriod;
  size_t period = size_t((now - start_) / kLineUnits);
  for (int p = 0; p < kParts; ++p) {
    SdramPart& part = parts_[size_t(p)];
    Issue is;
    if (part.step(clock, is)) {
      const MemRequest& r = is.request;
      if (r.write) {
        ++line_writes_[p][period];
        write_slack_min_ = std::min(write_slack_min_, r.deadline - is.done);
        if (is.done > r.deadline) ++write_overflows_;
        ++writes_done_[r.client];
        write_done(r.client, r.frame);
      } else {
        ++line_reads_[p][period];
        // The whole tile crosses to clk_warp through the fill FIFO.
        int64_t done = is.done + cfg_.fill_delay;
        FillWrite w;
        w.arrive = ceil_div(done * kMemPeriod, kWarpPeriod) * kWarpPeriod +
                   cfg_.fill_cross * kWarpPeriod;
        w.part = p;
        w.sequence = r.sequence;
        w.born = r.born;
        std::deque<FillWrite>& in = incoming_[r.client];
        auto at = std::upper_bound(in.begin(), in.end(), w.arrive,
                                   [](int64_t t, const FillWrite& x) { return t < x.arrive; });
        in.insert(at, w);
      }
    }
    if (part.busy(clock)) ++busy_[p][period];
  }
}

// LIVE SET
// A tile is live from the first output line that refers to it to the last,
// for both eyes together. The band holds while the live tiles of every
// column lie within R consecutive tile rows.
void Sim::close_frame(int frame) {
  FrameStats& fs = frames_[size_t(frame)];
  int lines = cfg_.last_line - cfg_.first_line + 1;
  for (int layer = 0; layer < kLayers; ++layer) {
    std::vector<int64_t> diff(size_t(lines) + 1, 0);
    std::vector<int> low(size_t(lines), INT_MAX), high(size_t(lines), -1);
    int64_t distinct = 0;
    for (int i = 0; i < kTileCols[layer]; ++i) {
      std::fill(low.begin(), low.end(), INT_MAX);
      std::fill(high.begin(), high.end(), -1);
      for (int j = 0; j < kTileRows[layer]; ++j) {
        size_t t = size_t(j) * 256 + size_t(i);
        if (first_[layer][t] < 0) continue;
        ++distinct;
        int a = first_[layer][t] - cfg_.first_line, b = last_[layer][t] - cfg_.first_line;
        ++diff[size_t(a)];
        --diff[size_t(b) + 1];
        for (int y = a; y <= b; ++y) {
          low[size_t(y)] = std::min(low[size_t(y)], j);
          high[size_t(y)] = std::max(high[size_t(y)], j);
        }
      }
      for (int y = 0; y < lines; ++y) {
        int rows = high[size_t(y)] - low[size_t(y)] + 1;
        if (high[size_t(y)] >= 0 && rows > fs.rows_needed[layer]) {
          fs.rows_needed[layer] = rows;
          fs.rows_column[layer] = i;
          fs.rows_line[layer] = y + cfg_.first_line;
        }
      }
    }
    fs.distinct[layer] = distinct;
    int64_t live = 0, sum = 0;
    for (int y = 0; y < lines; ++y) {
      live += diff[size_t(y)];
      sum += live;
      if (live > fs.live_max[layer]) {
        fs.live_max[layer] = live;
        fs.live_line[layer] = y + cfg_.first_line;
      }
    }
    fs.live_mean[layer] = double(sum) / lines;
  }
}

// LINE TRACE
void Sim::write_trace() const {
  FILE* f = std::fopen(cfg_.trace_path.c_str(), "w");
  if (!f) return;
  std::fprintf(f, "frame line fills_scene fills_sensor fills_symbology splits slack0_us slack1_us"
                  " busy0 busy1 reads0 reads1 writes0 writes1\n");
  for (int fr = 0; fr < cfg_.frames; ++fr) {
    for (int y = cfg_.first_line; y <= cfg_.last_line; ++y) {
      size_t k = size_t(fr) * kActiveLines + size_t(y);
      double slack[kEyes];
      for (int e = 0; e < kEyes; ++e)
        slack[e] = line_done_[e][k] < 0 ? -1e9 : us(line_time(fr, y) - line_done_[e][k] - 3 * kPixPeriod);
      size_t period = size_t((line_time(fr, y) - start_) / kLineUnits);
      std::fprintf(f, "%d %d %lld %lld %lld %d %.2f %.2f %lld %lld %lld %lld %lld %lld\n", fr, y,
                   (long long)line_fills_[0][k], (long long)line_fills_[1][k],
                   (long long)line_fills_[2][k], line_splits_[k], slack[0], slack[1],
                   (long long)busy_[0][period], (long long)busy_[1][period],
                   (long long)line_reads_[0][period], (long long)line_reads_[1][period],
                   (long long)line_writes_[0][period], (long long)line_writes_[1][period]);
    }
  }
  std::fclose(f);
}

// MAIN LOOP
int Sim::run(std::string& report) {
  int64_t warp = ceil_div(start_, kWarpPeriod) * kWarpPeriod;
  int64_t mem = ceil_div(start_, kMemPeriod) * kMemPeriod;
  while (std::min(warp, mem) < end_) {
    if (mem <= warp) {
      mem_step(mem / kMemPeriod);
      mem += kMemPeriod;
    } else {
      warp_step(warp);
      warp += kWarpPeriod;
    }
  }
  if (frame_ < cfg_.frames && size_t(frame_) < frames_.size()) close_frame(frame_);
  report = build_report();
  if (!cfg_.trace_path.empty()) write_trace();
  int underruns = 0;
  for (int e = 0; e < kEyes; ++e)
    for (int f = 0; f < cfg_.frames; ++f)
      for (int y = cfg_.first_line; y <= cfg_.last_line; ++y) {
        int64_t done = line_done_[e][size_t(f) * kActiveLines + size_t(y)];
        if (done < 0 || done + 3 * kPixPeriod > line_time(f, y)) ++underruns;
      }
  return underruns;
}

}  // namespace perf

// REPORT
namespace perf {

namespace {

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* fmt, ...) {
  char buffer[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

}  // namespace

std::string Sim::build_report() {
  std::string r;
  const SdramTiming& t = cfg_.sdram;
  int texels[kLayers];
  for (int layer = 0; layer < kLayers; ++layer) texels[layer] = kTileW[layer] * kTileH[layer];

  r += "== configuration ==\n";
  r += format("case %s  roll %+.1f degrees on every pose  poses %s\n", cfg_.case_dir.c_str(),
              cfg_.roll, case_.schedule.empty() ? "at 1 kHz from the start" : "by schedule.txt");
  r += format("band rows %d %d %d  store copies %d %d %d  tag bypass %s",
              cfg_.rows[0], cfg_.rows[1], cfg_.rows[2], cfg_.copies[0], cfg_.copies[1],
              cfg_.copies[2], cfg_.bypass ? "on" : "off");
  if (!cfg_.bypass) r += format(" (tag seen %d clocks after its write)", cfg_.tag_delay);
  r += format("  engine %d clocks a miss, %d a conflict miss", cfg_.miss_clocks,
              cfg_.check_clocks);
  r += format("\nqueue %d  miss fifo %d  lead %d  fill crossing %d clocks\n", cfg_.queue_depth,
              cfg_.fifo_depth, cfg_.lead, cfg_.fill_cross);
  r += format("lines %d to %d  frames %d  warm-up lines %d  latch %d lines ahead\n",
              cfg_.first_line, cfg_.last_line, cfg_.frames, cfg_.warm_lines,
              cfg_.latch_lead_lines);
  r += format("sdram clocks CL %d BL %d tRCD %d tRP %d tRAS %d tRC %d tRRD %d tWR %d tRFC %d "
              "tREFI %d turnaround %d (assumed part figures)\n",
              t.cl, t.burst, t.rcd, t.rp, t.ras, t.rc, t.rrd, t.wr, t.rfc, t.refi, t.turnaround);
  r += format("extra fill delay %d clocks  ", cfg_.fill_delay);
  r += format("input phases %.2f %.2f %.2f of a frame  urgent write %d line\n",
              cfg_.input_phase[0], cfg_.input_phase[1], cfg_.input_phase[2], cfg_.urgent_lines);

  // Traffic from the second frame on, unless the run has just one
  size_t from = frames_.size() > 1 ? 1 : 0;

  r += "== live set ==\n";
  r += "layer       slots  live-max  texels-max  live-mean  at-line\n";
  for (int layer = 0; layer < kLayers; ++layer) {
    int64_t mx = 0;
    double mean = 0;
    int line = 0;
    for (size_t f = 0; f < frames_.size(); ++f) {
      if (frames_[f].live_max[layer] > mx) {
        mx = frames_[f].live_max[layer];
        line = frames_[f].live_line[layer];
      }
      mean = std::max(mean, frames_[f].live_mean[layer]);
    }
    r += format("%-10s  %5zu  %8lld  %10lld  %9.1f  %7d\n", kLayerName[layer],
                dir_[layer].slots.size(), (long long)mx, (long long)(mx * texels[layer]), mean,
                line);
  }

  int rows_over = 0;
  r += "== band ==\n";
  r += "layer       rows  rows-needed  column  at-line  conflicts  engine-clocks  conflict-stall"
       "  repeats  warm-drops\n";
  for (int layer = 0; layer < kLayers; ++layer) {
    int need = 0, column = 0, line = 0;
    int64_t conflicts = 0, repeats = 0, drops = 0;
    for (size_t f = 0; f < frames_.size(); ++f) {
      const FrameStats& fs = frames_[f];
      if (fs.rows_needed[layer] > need) {
        need = fs.rows_needed[layer];
        column = fs.rows_column[layer];
        line = fs.rows_line[layer];
      }
      conflicts += fs.conflicts[layer];
      repeats += fs.repeats[layer];
      drops += fs.warm_drops[layer];
    }
    if (need > cfg_.rows[layer]) ++rows_over;
    r += format("%-10s  %4d  %11d  %6d  %7d  %9lld  %13lld  %14lld  %7lld  %10lld\n",
                kLayerName[layer], cfg_.rows[layer], need, column, line, (long long)conflicts,
                (long long)engine_clocks_[layer], (long long)conflict_clocks_[layer],
                (long long)repeats, (long long)drops);
  }

  r += "== overfetch ==\n";
  r += "layer        fills  warm-up  distinct  fills/distinct  texels/pixel (both eyes)\n";
  for (int layer = 0; layer < kLayers; ++layer) {
    int64_t fills = 0, warm = 0, distinct = 0, pixels = 0;
    for (size_t f = from; f < frames_.size(); ++f) {
      fills += frames_[f].fills[layer];
      warm += frames_[f].warm_fills[layer];
      distinct += frames_[f].distinct[layer];
      pixels += frames_[f].pixels;
    }
    r += format("%-10s  %6lld  %7lld  %8lld  %14.3f  %12.3f\n", kLayerName[layer],
                (long long)fills, (long long)warm, (long long)distinct,
                distinct ? double(fills) / double(distinct) : 0.0,
                pixels ? double(fills) * texels[layer] * kEyes / double(pixels) : 0.0);
  }

  r += "== miss traffic ==\n";
  r += "layer       tiles/line-mean  p99  max  bytes/line-max  merges\n";
  int64_t total_max = 0;
  {
    std::vector<int64_t> total(line_fills_[0].size(), 0);
    for (int layer = 0; layer < kLayers; ++layer) {
      Histogram h;
      int64_t merges = 0;
      for (size_t f = from; f < frames_.size(); ++f) {
        merges += frames_[f].merges[layer];
        for (int y = cfg_.first_line; y <= cfg_.last_line; ++y) {
          size_t k = f * kActiveLines + size_t(y);
          h.add(double(line_fills_[layer][k]));
          total[k] += line_fills_[layer][k];
        }
      }
      r += format("%-10s  %15.1f  %3.0f  %3.0f  %14.0f  %6lld\n", kLayerName[layer], h.mean(),
                  h.quantile(0.99), h.max(), h.max() * 32, (long long)merges);
    }
    for (int64_t v : total) total_max = std::max(total_max, v);
  }
  r += format("all layers  max %lld tiles in one line (both eyes)\n", (long long)total_max);

  r += "== memory ==\n";
  r += "part  busy-mean  busy-p99  busy-max  of  reads-mean  reads-max  writes-mean  writes-max"
       "  row-hit  turnarounds  refreshes  urgent\n";
  for (int p = 0; p < kParts; ++p) {
    Histogram busy, reads, writes;
    for (size_t k = 0; k + 1 < busy_[p].size(); ++k) {
      busy.add(double(busy_[p][k]));
      reads.add(double(line_reads_[p][k]));
      writes.add(double(line_writes_[p][k]));
    }
    const SdramPart& part = parts_[size_t(p)];
    double hits = double(part.row_hits) / double(std::max<int64_t>(1, part.row_hits + part.row_misses));
    r += format("%4d  %9.0f  %8.0f  %8.0f  %4lld  %10.1f  %9.0f  %11.1f  %10.0f  %6.1f%%  %11lld  %9lld  %6lld\n",
                p, busy.mean(), busy.quantile(0.99), busy.max(),
                (long long)(kLineUnits / kMemPeriod), reads.mean(), reads.max(), writes.mean(),
                writes.max(), 100 * hits, (long long)part.turnarounds, (long long)part.refreshes,
                (long long)part.urgent);
  }
  {
    // Line period whose reads are split most unevenly between the parts
    int64_t worst = -1, a = 0, b = 0, total = 0;
    for (size_t k = 0; k < line_reads_[0].size(); ++k) {
      int64_t d = std::llabs(line_reads_[0][k] - line_reads_[1][k]);
      total += line_reads_[0][k] + line_reads_[1][k];
      if (d > worst) {
        worst = d;
        a = line_reads_[0][k];
        b = line_reads_[1][k];
      }
    }
    r += format("reads split between parts, most uneven line %lld / %lld, whole run %.3f / %.3f\n",
                (long long)a, (long long)b,
                total ? double(parts_[0].reads) / double(total) : 0.0,
                total ? double(parts_[1].reads) / double(total) : 0.0);
  }
  r += format("fill latency mean %.2f us  max %.2f us  (tag stage to completion seen)\n",
              fill_count_ ? us(fill_latency_sum_) / double(fill_count_) : 0.0,
              us(fill_latency_max_));

  r += "== store ports ==\n";
  r += "layer       copies  clocks/fill  port-clocks/line-mean  p99  max  fill-fifo-max\n";
  for (int layer = 0; layer < kLayers; ++layer) {
    Histogram h;
    for (size_t k = 0; k + 1 < port_clocks_[layer].size(); ++k)
      h.add(double(port_clocks_[layer][k]));
    r += format("%-10s  %6d  %11d  %21.1f  %3.0f  %3.0f  %13zu\n", kLayerName[layer],
                cfg_.copies[layer], kFillClocks[layer], h.mean(), h.quantile(0.99), h.max(),
                incoming_max_[layer]);
  }
  r += "eye  reads-delayed  per-line-mean  p99  max\n";
  for (int e = 0; e < kEyes; ++e) {
    Histogram h;
    for (size_t k = 0; k + 1 < port_waits_[e].size(); ++k) h.add(double(port_waits_[e][k]));
    r += format("%3d  %13lld  %13.2f  %3.0f  %3.0f\n", e, (long long)eye_[e].port_wait, h.mean(),
                h.quantile(0.99), h.max());
  }

  r += "== writers ==\n";
  r += format("tiles written %lld %lld %lld  frames published %lld %lld %lld  sweeps %lld\n",
              (long long)writes_done_[0], (long long)writes_done_[1], (long long)writes_done_[2],
              (long long)published_frames_[0], (long long)published_frames_[1],
              (long long)published_frames_[2], (long long)sweeps_);
  r += format("overflows %lld  min slack %.2f us  buffer conflicts %lld\n",
              (long long)write_overflows_,
              write_slack_min_ == INT64_MAX ? 0.0 : us(write_slack_min_ * kMemPeriod),
              (long long)buffer_conflicts_);

  r += "== splits ==\n";
  {
    int64_t total = 0, mx = 0, lines = 0;
    for (size_t f = 0; f < frames_.size(); ++f)
      for (int y = cfg_.first_line; y <= cfg_.last_line; ++y) {
        int64_t v = line_splits_[f * kActiveLines + size_t(y)];
        total += v;
        mx = std::max(mx, v);
        ++lines;
      }
    r += format("split fragments %lld  per line max %lld (both eyes)  of %lld lines\n",
                (long long)total, (long long)mx, (long long)lines);
  }

  r += "== queue ==\n";
  r += "eye  depth  mean   max  full-stall  conflict-stall  engine-wait  fifo-stall  alloc-stall"
       "  head-wait  lead-wait\n";
  for (int e = 0; e < kEyes; ++e) {
    const Eye& E = eye_[e];
    r += format("%3d  %5d  %5.1f  %4lld  %10lld  %14lld  %11lld  %10lld  %11lld  %9lld  %9lld\n", e,
                cfg_.queue_depth, E.samples ? double(E.occupancy_sum) / double(E.samples) : 0.0,
                (long long)E.occupancy_max, (long long)E.stall_queue, (long long)E.stall_conflict,
                (long long)E.engine_wait,
                (long long)E.stall_fifo, (long long)E.stall_alloc, (long long)E.head_wait,
                (long long)E.lead_wait);
  }
  r += "miss fifo max";
  for (int layer = 0; layer < kLayers; ++layer)
    for (int p = 0; p < kParts; ++p) r += format("  %s/%d %zu", kLayerName[layer], p, fifo_max_[layer][p]);
  r += "\n";

  r += "== lines ==\n";
  r += "eye  lines  underruns  min-slack-us  at-line\n";
  int underruns = 0;
  for (int e = 0; e < kEyes; ++e) {
    int count = 0, lines = 0, worst = -1;
    int64_t slack_min = INT64_MAX;
    for (int f = 0; f < cfg_.frames; ++f)
      for (int y = cfg_.first_line; y <= cfg_.last_line; ++y) {
        ++lines;
        int64_t done = line_done_[e][size_t(f) * kActiveLines + size_t(y)];
        int64_t slack = done < 0 ? INT64_MIN / 2 : line_time(f, y) - (done + 3 * kPixPeriod);
        if (slack < 0) ++count;
        if (slack < slack_min) {
          slack_min = slack;
          worst = y;
        }
      }
    underruns += count;
    std::string slack = slack_min < INT64_MIN / 4 ? "unfinished" : format("%.2f", us(slack_min));
    r += format("%3d  %5d  %9d  %12s  %7d\n", e, lines, count, slack.c_str(), worst);
  }

  r += "== result ==\n";
  r += format("underruns %d\n", underruns);
  r += format("overflows %lld\n", (long long)write_overflows_);
  r += format("rows-over %d\n", rows_over);
  return r;
}

}  // namespace perf
