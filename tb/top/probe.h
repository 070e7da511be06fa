// Stall probe of the top-level testbench: where each eye's line spends its clk_warp clocks.
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"

// Clocks of one eye between the start of a line and the start of its next, attributed to the
// line the fragment generator started. Memory traffic in the same span is counted with it.
struct LineStalls {
    int eye = 0;
    unsigned line = 0;
    uint64_t start_ps = 0, done_ps = 0;
    unsigned clocks = 0, generating = 0, pose_busy = 0;
    unsigned offered = 0, taken = 0, refused = 0;
    // refused fragments by the state of the resolve stage
    unsigned engine = 0, unresolved = 0, held = 0, queue_full = 0, other = 0;
    // queue head
    unsigned head_waits = 0, ring_full = 0;
    std::array<unsigned, 3> head_waits_layer{};
    // read side
    unsigned port_taken = 0, starved = 0, alert_wait = 0, queued_max = 0;
    // clk_mem clocks in the span
    std::array<unsigned, 3> misses{}, request_waits{}, fill_words{};
};

class StallProbe {
public:
    // Finds the signals of tb/top/probe.vlt, or says which one is missing.
    bool attach(VerilatedContext* context, std::string& error);
    // After every evaluation.
    void sample(uint64_t t_ps);
    void write(std::FILE* out) const;

private:
    struct Var {
        const void* data = nullptr;
        int bytes = 0;
        uint64_t get() const;
    };
    struct Eye {
        Var line_go, head_line, frag_busy, pose_busy, lb_done, lb_line, alert_wait;
        Var e_valid, leave, all_done, held, room, h_valid, h_ready, h_need, room_two, pm_valid, move1, committed,
            consumed;
        bool open = false;
        LineStalls current;
    };
    Var clk_warp_, clk_mem_, frag_valid_, frag_ready_, win_valid_, win_ready_, miss_valid_, miss_ready_,
        fill_valid_, serving_, port_busy_, completed_late_, outstanding_late_;
    std::array<Eye, 2> eyes_;
    bool warp_level_ = false, mem_level_ = false;
    std::vector<LineStalls> lines_;
};


inline uint64_t StallProbe::Var::get() const {
    uint64_t value = 0;
    std::memcpy(&value, data, static_cast<size_t>(bytes));
    return value;
}

namespace probe_detail {

inline int var_bytes(const VerilatedVar* var) {
    switch (var->vltype()) {
    case VLVT_UINT8: return 1;
    case VLVT_UINT16: return 2;
    case VLVT_UINT32: return 4;
    case VLVT_UINT64: return 8;
    default: return 0;
    }
}

// Index of the generate block in a scope name such as cache.g_eye__BRA__1__KET__.
inline int block_index(const std::string& name, const std::string& block) {
    size_t at = name.find(block);
    if (at == std::string::npos) return -1;
    size_t digit = name.find_first_of("0123456789", at + block.size());
    return digit == std::string::npos ? -1 : name[digit] - '0';
}

}  // namespace probe_detail

inline bool StallProbe::attach(VerilatedContext* context, std::string& error) {
    std::vector<std::pair<std::string, const VerilatedScope*>> scopes;
    for (const auto& entry : *context->scopeNameMap()) {
        std::string name = entry.first;
        if (name.rfind("TOP.hmd_top.", 0) == 0) scopes.push_back({name.substr(12), entry.second});
    }
    // scope: "cache", "cache eye" or "warp eye"
    auto find = [&](Var& var, const std::string& where, int eye, const std::string& name) {
        for (const auto& s : scopes) {
            bool match = where == "cache" ? s.first == "cache"
                       : where == "cache eye" ? s.first.rfind("cache.", 0) == 0 && probe_detail::block_index(s.first, "g_eye") == eye
                                              : s.first.rfind("warp.", 0) == 0 && probe_detail::block_index(s.first, "g_eye") == eye &&
                                                    s.first.find("u_eye") != std::string::npos &&
                                                    s.first.find("u_eye.") == std::string::npos;
            if (!match) continue;
            const VerilatedVar* v = s.second->varFind(name.c_str());
            if (!v || !probe_detail::var_bytes(v)) continue;
            var.data = v->datap();
            var.bytes = probe_detail::var_bytes(v);
            return true;
        }
        error += " " + where + (eye >= 0 ? " " + std::to_string(eye) : "") + " " + name;
        return false;
    };
    error.clear();
    find(clk_warp_, "cache", -1, "clk_warp");
    find(clk_mem_, "cache", -1, "clk_mem");
    find(frag_valid_, "cache", -1, "frag_valid");
    find(frag_ready_, "cache", -1, "frag_ready");
    find(win_valid_, "cache", -1, "win_valid");
    find(win_ready_, "cache", -1, "win_ready");
    find(miss_valid_, "cache", -1, "miss_valid");
    find(miss_ready_, "cache", -1, "miss_ready");
    find(fill_valid_, "cache", -1, "fill_valid");
    find(serving_, "cache", -1, "serving");
    find(port_busy_, "cache", -1, "port_busy");
    find(completed_late_, "cache", -1, "completed_late");
    find(outstanding_late_, "cache", -1, "outstanding_late");
    for (int e = 0; e < 2; ++e) {
        Eye& eye = eyes_[e];
        find(eye.line_go, "warp eye", e, "line_go");
        find(eye.head_line, "warp eye", e, "head_line");
        find(eye.frag_busy, "warp eye", e, "frag_busy");
        find(eye.pose_busy, "warp eye", e, "pose_busy");
        find(eye.lb_done, "warp eye", e, "lb_done");
        find(eye.lb_line, "warp eye", e, "lb_line");
        find(eye.alert_wait, "warp eye", e, "alert_wait");
        find(eye.e_valid, "cache eye", e, "e_valid");
        find(eye.leave, "cache eye", e, "leave");
        find(eye.all_done, "cache eye", e, "all_done");
        find(eye.held, "cache eye", e, "held");
        find(eye.room, "cache eye", e, "room");
        find(eye.h_valid, "cache eye", e, "h_valid");
        find(eye.h_ready, "cache eye", e, "h_ready");
        find(eye.h_need, "cache eye", e, "h_need");
        find(eye.room_two, "cache eye", e, "room_two");
        find(eye.pm_valid, "cache eye", e, "pm_valid");
        find(eye.move1, "cache eye", e, "move1");
        eye.committed = Var{};
    }
    find(eyes_[0].committed, "cache", -1, "committed");
    find(eyes_[0].consumed, "cache", -1, "consumed");
    eyes_[1].committed = eyes_[0].committed;
    eyes_[1].consumed = eyes_[0].consumed;
    return error.empty();
}

inline void StallProbe::sample(uint64_t t_ps) {
    bool warp = clk_warp_.get() & 1, mem = mem_level_;
    if (clk_mem_.data) mem = clk_mem_.get() & 1;

    // clk_mem clocks: misses taken, requests waiting and fill words, per layer of both parts
    if (mem && !mem_level_) {
        uint64_t valid = miss_valid_.get(), ready = miss_ready_.get(), fill = fill_valid_.get();
        for (int e = 0; e < 2; ++e) {
            if (!eyes_[e].open) continue;
            LineStalls& c = eyes_[e].current;
            for (int part = 0; part < 2; ++part)
                for (int layer = 0; layer < 3; ++layer) {
                    int bit = part * 3 + layer;
                    bool v = valid >> bit & 1, r = ready >> bit & 1;
                    c.misses[layer] += v && r;
                    c.request_waits[layer] += v && !r;
                    c.fill_words[layer] += fill >> bit & 1;
                }
        }
    }
    mem_level_ = mem;

    if (!warp || warp_level_) {
        warp_level_ = warp;
        return;
    }
    warp_level_ = warp;

    uint64_t offered = frag_valid_.get(), ready = frag_ready_.get(), win_valid = win_valid_.get(),
             win_ready = win_ready_.get(), serving = serving_.get(), port_busy = port_busy_.get();
    uint64_t completed = completed_late_.get(), outstanding = outstanding_late_.get();
    uint64_t committed = eyes_[0].committed.get(), consumed = eyes_[0].consumed.get();
    for (int e = 0; e < 2; ++e) {
        Eye& eye = eyes_[e];

        // finished lines
        if (eye.lb_done.get() & 1) {
            unsigned line = static_cast<unsigned>(eye.lb_line.get() & 0x3FF);
            for (auto it = lines_.rbegin(); it != lines_.rend() && it - lines_.rbegin() < 8; ++it)
                if (it->eye == e && it->line == line && it->done_ps == 0) {
                    it->done_ps = t_ps;
                    break;
                }
            if (eye.open && eye.current.line == line && eye.current.done_ps == 0) eye.current.done_ps = t_ps;
        }

        if (eye.line_go.get() & 1) {
            if (eye.open) lines_.push_back(eye.current);
            eye.current = LineStalls{};
            eye.current.eye = e;
            eye.current.line = static_cast<unsigned>(eye.head_line.get() & 0x3FF);
            eye.current.start_ps = t_ps;
            eye.open = true;
        }
        if (!eye.open) continue;

        LineStalls& c = eye.current;
        ++c.clocks;
        c.generating += eye.frag_busy.get() & 1;
        c.pose_busy += eye.pose_busy.get() & 1;
        bool offer = offered >> e & 1, take = offer && (ready >> e & 1);
        c.offered += offer;
        c.taken += take;
        if (offer && !take) {
            ++c.refused;
            bool waiting = (eye.e_valid.get() & 1) && !(eye.leave.get() & 1);
            bool serve = (serving >> e & 1) || (serving >> (2 + e) & 1) || (serving >> (4 + e) & 1);
            if (!waiting) ++c.other;
            else if (serve) ++c.engine;
            else if (!(eye.all_done.get() & 1)) ++c.unresolved;
            else if (eye.held.get() & 1) ++c.held;
            else if (!(eye.room.get() & 1)) ++c.queue_full;
            else ++c.other;
        }

        // The head waits on the layers whose needed completion count is still to come.
        if (eye.h_valid.get() & 1) {
            if (!(eye.h_ready.get() & 1)) {
                ++c.head_waits;
                uint64_t need = eye.h_need.get();
                for (int layer = 0; layer < 3; ++layer)
                    for (int part = 0; part < 2; ++part) {
                        int k = layer * 2 + part;
                        uint8_t n = static_cast<uint8_t>(need >> (8 * k)), done = static_cast<uint8_t>(completed >> (8 * k)),
                                out = static_cast<uint8_t>(outstanding >> (8 * k));
                        uint8_t distance = static_cast<uint8_t>(n + static_cast<uint8_t>(~done));
                        if (distance < out) {
                            ++c.head_waits_layer[layer];
                            break;
                        }
                    }
            } else if (!(eye.room_two.get() & 1)) {
                ++c.ring_full;
            }
        }
        if ((eye.pm_valid.get() & 1) && !(eye.move1.get() & 1) && (port_busy >> e & 1)) ++c.port_taken;
        if ((win_ready >> e & 1) && !(win_valid >> e & 1)) ++c.starved;
        c.alert_wait += eye.alert_wait.get() & 1;
        unsigned queued = static_cast<uint8_t>((committed >> (8 * e)) - (consumed >> (8 * e)));
        if (queued > c.queued_max) c.queued_max = queued;
    }
}

inline void StallProbe::write(std::FILE* out) const {
    std::fprintf(out, "# eye line start_us done_us clocks generating pose_busy offered taken refused engine unresolved "
                      "held queue_full other head_waits head_scene head_sensor head_symbol ring_full port_taken "
                      "starved alert_wait queued_max misses_scene misses_sensor misses_symbol request_waits_scene "
                      "request_waits_sensor request_waits_symbol fills_scene fills_sensor fills_symbol\n");
    std::vector<LineStalls> all = lines_;
    for (const auto& eye : eyes_)
        if (eye.open) all.push_back(eye.current);
    for (const LineStalls& c : all)
        std::fprintf(out, "%d %u %.3f %.3f %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u "
                          "%u %u %u %u\n",
                     c.eye, c.line, c.start_ps / 1e6, c.done_ps / 1e6, c.clocks, c.generating, c.pose_busy, c.offered,
                     c.taken, c.refused, c.engine, c.unresolved, c.held, c.queue_full, c.other, c.head_waits,
                     c.head_waits_layer[0], c.head_waits_layer[1], c.head_waits_layer[2], c.ring_full, c.port_taken,
                     c.starved, c.alert_wait, c.queued_max, c.misses[0], c.misses[1], c.misses[2],
                     c.request_waits[0], c.request_waits[1], c.request_waits[2], c.fill_words[0], c.fill_words[1],
                     c.fill_words[2]);
}
