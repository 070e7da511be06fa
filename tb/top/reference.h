// Reference side of the top-level testbench: case files, source frames, poses and the line check.
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "picture.h"

// CASE SETTINGS
struct CaseSettings {
    std::map<std::string, std::string> values;
    bool load(const std::string& path);
    double number(const std::string& key, double fallback) const;
    std::string text(const std::string& key, const std::string& fallback) const;
    bool has(const std::string& key) const { return values.count(key) != 0; }
};

struct RegisterWrite {
    uint32_t address;
    uint32_t value;
};
bool load_register_writes(const std::string& path, std::vector<RegisterWrite>& writes);
bool load_mesh_file(const std::string& path, std::vector<picture::Node>& nodes);  // 6 x 825

// SOURCE PICTURES
// Every frame of every source differs from the others.
uint32_t scene_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y);  // RGB888
uint8_t sensor_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y);  // 8 bits
uint8_t symbol_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y);  // 4 bits

// ALERT LAYER
// Alert words from a P5 256 x 192 picture at maxval 3, 32 texels of 2 bits a word, texel t in bits
// 2t+1:2t. Rows below the last nonzero texel are left out, so they keep their reset value of 0.
bool load_alert_words(const std::string& path, std::vector<uint64_t>& words, std::string& error);

// POSES
struct CommittedPose {
    unsigned serial = 0;
    uint64_t commit_ps = 0;
    picture::Pose pose;
};

// Head pose at time t: a turn about an axis tilted from yaw toward roll, back and forth over
// +-amplitude degrees (a steady turn when the amplitude is 0).
picture::Pose pose_at(double t_s, double rate_dps, double tilt_deg, double amplitude_deg);

// STORED LAYER CONTENT
// What a stored layer shows on a line: nothing (masked), a source frame, or a buffer that a return
// wrote from row `split` of `frame` on, whose rows above `split` came from the next frame.
struct LayerFrame {
    int64_t frame = -1;
    int split = 0;
    bool shown() const { return frame >= 0; }
    bool operator==(const LayerFrame& o) const { return frame == o.frame && split == o.split; }
    bool operator!=(const LayerFrame& o) const { return !(*this == o); }
    bool operator<(const LayerFrame& o) const { return frame != o.frame ? frame < o.frame : split < o.split; }
    std::string text() const;
};

constexpr int kStored = picture::kStoredLayers;
using LayerFrames = std::array<LayerFrame, kStored>;
extern const char* const kLayerNames[picture::kLayers];

// LINE CHECK
// What the testbench found a received line to be.
struct LineFinding {
    bool matched = false;
    LayerFrames frames{};                  // per stored layer
    int serial = -1;                       // -1 when the world layers are masked
    bool world_masked = false;
    unsigned layer_mask = 0;               // stored layers masked
    unsigned missing = 0;                  // layers that the line matches only when left out
    unsigned bad_pixels = 0;
    unsigned first_bad = 0;
    uint32_t got = 0, expected = 0;
    bool black = false;
    std::array<bool, kStored> frame_ambiguous{};  // another frame of the layer gives the same line
    std::array<bool, kStored> mask_ambiguous{};   // the line is the same with the layer masked or shown
    bool pose_ambiguous = false;                  // another pose gives the same line
    bool world_ambiguous = false;                 // the same with the world layers masked or shown
};

// The previous line's finding, tried first.
struct Preferred {
    LayerFrames frames{};
    int serial = -1;
    bool world_masked = false;
    unsigned missing = 0;
};

class Reference {
public:
    Reference();

    picture::Model& base() { return base_; }
    void set_pattern(int layer, const std::string& pattern) { pattern_[layer] = pattern; }
    void set_source_lines(unsigned lines) { source_lines_ = lines; }
    void set_built(unsigned mask) { built_ = mask; }

    // Source frames as they are sent whole, with the time their last active pixel left.
    void frame_sent(int layer, uint64_t frame, uint64_t end_ps);
    bool frame_known(int layer, uint64_t frame) const;
    uint64_t frame_end(int layer, uint64_t frame) const;
    // A source that starts again at `line` of `frame` at t is stored into a ring buffer from a
    // later row on. Neither that frame nor those the ring holds are stored whole.
    void source_returned(int layer, uint64_t frame, unsigned line, uint64_t t_ps);
    // The ring buffer of the newest return before t is published with origin R, the rows stored
    // before the first vertical sync. It is tried for `window_ps` after its return. Returns what
    // the ring holds, or a frame of -1 when no return is waiting for a ring.
    LayerFrame ring_published(int layer, unsigned origin, uint64_t t_ps);
    void set_return_window(uint64_t window_ps) { return_window_ps_ = window_ps; }
    // A wrong ring for the self-tests of the line check: "origin" moves the first row down by one,
    // "frame" takes the return's frame even where the ring starts in the next frame.
    void plant_ring(const std::string& kind) { planted_ring_ = kind; }

    void pose_committed(const CommittedPose& pose);
    const CommittedPose* pose_by_serial(int serial, uint64_t before_ps) const;
    // The newest pose committed at or before the given time, or none.
    const CommittedPose* newest_pose(uint64_t before_ps) const;

    // Finds the source frames, pose and masks under which the line is reproduced bit for bit.
    LineFinding check(int eye, int line, const std::vector<uint32_t>& pixels, uint64_t start_ps,
                      const Preferred& preferred);

    // Whether the line is black with every shown layer on its newest frame and the newest pose.
    bool newest_black(int eye, int line, uint64_t start_ps, unsigned missing);

    // Writes the pixels of a line that differ from the closest candidate, with each layer's filter
    // result and each color's scene sample position, to `out` (at most `limit` pixels).
    void explain(std::FILE* out, int eye, int line, const std::vector<uint32_t>& pixels, const LineFinding& finding,
                 unsigned limit);

    // Pairs of the line issued as two fragments, all colors, under the finding's layers, pose and
    // world mask.
    int splits(int eye, int line, const LineFinding& finding);

    // Stored layers that are enabled and built
    unsigned stored_layers_shown() const;
    uint64_t renders = 0;
    // Exhaustive searches left for lines that match no nearby candidate
    unsigned exhaustive_budget = 8;

private:
    struct Candidate {
        LayerFrames frames{};
        const CommittedPose* pose = nullptr;
        bool world_masked = false;
        unsigned missing = 0;
    };
    struct Score {
        uint64_t error = UINT64_MAX;
        unsigned bad = 0, first_bad = 0;
        uint32_t got = 0, expected = 0;
    };
    struct Return {
        uint64_t frame;
        unsigned line;
        uint64_t t_ps;
        bool ring_known = false;
        LayerFrame ring;
    };

    Candidate candidate_of(const LineFinding& finding);
    const std::vector<uint16_t>& scene_frame(const LayerFrame& f);
    const std::vector<uint8_t>& gray_frame(int layer, const LayerFrame& f);
    const picture::Model& model_for(const LayerFrames& frames, unsigned missing);
    picture::Line render(int eye, int line, const Candidate& c, picture::LineTrace* trace = nullptr);
    Score score(const picture::Line& line, const std::vector<uint32_t>& pixels) const;
    bool same(int eye, int line, const Candidate& c, const std::vector<uint32_t>& pixels);
    std::vector<LayerFrame> frame_options(int layer, uint64_t start_ps, const LayerFrame& preferred) const;
    bool stored_whole(int layer, uint64_t frame) const;

    picture::Model base_;
    std::array<std::string, kStored> pattern_{"noise", "noise", "noise"};
    unsigned source_lines_ = 768;
    unsigned built_ = 0xF;
    uint64_t return_window_ps_ = UINT64_MAX;
    std::string planted_ring_;
    std::array<std::map<uint64_t, uint64_t>, kStored> frame_end_;
    std::array<std::vector<Return>, kStored> returns_;
    std::map<std::pair<int, LayerFrame>, std::vector<uint16_t>> scene_frames_;
    std::map<std::pair<int, LayerFrame>, std::vector<uint8_t>> gray_frames_;
    std::map<std::pair<LayerFrames, unsigned>, std::unique_ptr<picture::Model>> models_;
    std::deque<std::pair<LayerFrames, unsigned>> model_order_;
    std::deque<CommittedPose> poses_;
};
