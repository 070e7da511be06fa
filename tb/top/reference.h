// Reference side of the top-level testbench: case files, source frames, poses and the line check.
#pragma once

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
};

struct RegisterWrite {
    uint32_t address;
    uint32_t value;
};
bool load_register_writes(const std::string& path, std::vector<RegisterWrite>& writes);
bool load_mesh_file(const std::string& path, std::vector<picture::Node>& nodes);  // 6 x 825

// SCENE PICTURE
// RGB888 of source frame `frame` at (x, y); every frame differs from the others.
uint32_t scene_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y);

// ALERT LAYER
// Alert words of the first `rows` rows, 32 texels of 2 bits a word, texel t in bits 2t+1:2t.
std::vector<uint64_t> alert_pattern(unsigned rows);

// POSES
struct CommittedPose {
    unsigned serial = 0;
    uint64_t commit_ps = 0;
    picture::Pose pose;
};

// Head pose at time t: a turn about an axis tilted from yaw toward roll, back and forth over
// +-amplitude degrees (a steady turn when the amplitude is 0).
picture::Pose pose_at(double t_s, double rate_dps, double tilt_deg, double amplitude_deg);

// LINE CHECK
// What the testbench found a received line to be.
struct LineFinding {
    bool matched = false;
    int64_t source_frame = -1;   // -1 when the scene is masked
    int serial = -1;             // -1 when the world layers are masked
    bool world_masked = false;
    unsigned layer_mask = 0;
    unsigned bad_pixels = 0;
    unsigned first_bad = 0;
    uint32_t got = 0, expected = 0;
    bool black = false;
    bool frame_ambiguous = false;  // another source frame gives the same line
    bool pose_ambiguous = false;   // another pose gives the same line
    bool world_ambiguous = false;  // the line is the same with the world layers masked or shown
};

class Reference {
public:
    Reference();

    picture::Model& base() { return base_; }
    void set_pattern(const std::string& pattern) { pattern_ = pattern; }
    void set_source_lines(unsigned lines) { source_lines_ = lines; }

    // Source frames as they are sent whole, with the time their last active pixel left.
    void frame_sent(uint64_t frame, uint64_t end_ps);
    bool frame_known(uint64_t frame) const;
    uint64_t frame_end(uint64_t frame) const;

    void pose_committed(const CommittedPose& pose);
    const CommittedPose* pose_by_serial(int serial, uint64_t before_ps) const;
    // The newest pose committed at or before the given time, or none.
    const CommittedPose* newest_pose(uint64_t before_ps) const;

    // Finds the source frame, pose and masks under which the line is reproduced bit for bit.
    // Candidates are tried newest first. `scene_live` says whether the scene layer can be unmasked.
    LineFinding check(int eye, int line, const std::vector<uint32_t>& pixels, uint64_t start_ps,
                      uint64_t end_ps, int64_t preferred_frame, int preferred_serial, bool preferred_world_masked,
                      bool preferred_scene_mask);

    // Writes the pixels of a line that differ from the closest candidate, with each color's scene
    // sample position, to `out` (at most `limit` pixels).
    void explain(std::FILE* out, int eye, int line, const std::vector<uint32_t>& pixels, const LineFinding& finding,
                 unsigned limit);

    // Which stored layers the check may find masked or shown
    unsigned stored_layers_enabled() const;
    uint64_t renders = 0;

private:
    const picture::Model& model_for(uint64_t frame);
    bool same(const picture::Line& line, const std::vector<uint32_t>& pixels, LineFinding* finding) const;

    picture::Model base_;
    std::string pattern_ = "noise";
    unsigned source_lines_ = 768;
    std::map<uint64_t, uint64_t> frame_end_;
    std::map<uint64_t, std::unique_ptr<picture::Model>> frame_models_;
    std::deque<CommittedPose> poses_;
};
