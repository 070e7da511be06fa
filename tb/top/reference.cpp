#include "reference.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <stdexcept>
#include <cstdio>
#include <fstream>
#include <sstream>

using picture::kHeight;
using picture::kWidth;

// CASE FILES
bool CaseSettings::load(const std::string& path) {
    std::ifstream in(path);
    if (!in) return false;
    std::string line;
    while (std::getline(in, line)) {
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        std::istringstream words(line);
        std::string key, value;
        if (words >> key >> value) values[key] = value;
    }
    return true;
}

double CaseSettings::number(const std::string& key, double fallback) const {
    auto it = values.find(key);
    return it == values.end() ? fallback : std::stod(it->second);
}

std::string CaseSettings::text(const std::string& key, const std::string& fallback) const {
    auto it = values.find(key);
    return it == values.end() ? fallback : it->second;
}

bool load_register_writes(const std::string& path, std::vector<RegisterWrite>& writes) {
    std::ifstream in(path);
    if (!in) return false;
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::string address, value;
        if (!(words >> address >> value)) continue;
        writes.push_back({static_cast<uint32_t>(std::stoul(address, nullptr, 16)),
                          static_cast<uint32_t>(std::stoul(value, nullptr, 16))});
    }
    return true;
}

bool load_mesh_file(const std::string& path, std::vector<picture::Node>& nodes) {
    std::ifstream in(path);
    if (!in) return false;
    picture::Node node;
    nodes.clear();
    while (in >> node.dx >> node.dy >> node.dz) nodes.push_back(node);
    return nodes.size() == static_cast<size_t>(picture::kEyes * picture::kColors * picture::kNodes);
}

// SOURCE PICTURES
namespace {
uint64_t mix(uint64_t frame, unsigned x, unsigned y, uint64_t salt) {
    uint64_t h = (static_cast<uint64_t>(x) * 0x9E3779B1u) ^ (static_cast<uint64_t>(y) * 0x85EBCA77u) ^
                 ((frame + 1) * 0xC2B2AE3D27D4EB4Full) ^ salt;
    h ^= h >> 29;
    h *= 0xBF58476D1CE4E5B9ull;
    h ^= h >> 32;
    return h;
}
}  // namespace

uint32_t scene_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y) {
    if (pattern == "smooth") {
        // gradients that move with the frame, plus a fine checker that shows texel errors
        uint32_t r = (x * 2 + frame * 23) & 0xFF;
        uint32_t g = (y * 3 + (x >> 3) + frame * 41) & 0xFF;
        uint32_t b = (((x ^ y) & 1) ? 0xC0 : 0x40) ^ static_cast<uint32_t>((frame * 37) & 0x3F);
        return r << 16 | g << 8 | b;
    }
    return static_cast<uint32_t>(mix(frame, x, y, 0) & 0xFFFFFF);
}

uint8_t sensor_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y) {
    if (pattern == "smooth") return static_cast<uint8_t>(x * 3 + y * 5 + frame * 29 + ((x ^ y) & 1) * 64);
    return static_cast<uint8_t>(mix(frame, x, y, 0x5E45) >> 8);
}

uint8_t symbol_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y) {
    // strokes on a clear background: a moving grid and sparse marks
    bool grid = (x + frame * 3) % 24 < 2 || (y + frame) % 16 == 0;
    uint64_t h = mix(frame, x, y, 0x5A4B);
    if (pattern == "smooth") return grid ? 15 : 0;
    if (grid) return static_cast<uint8_t>(8 + (h & 7));
    return (h >> 12) % 5 == 0 ? static_cast<uint8_t>(h & 0xF) : 0;
}

bool load_alert_words(const std::string& path, std::vector<uint64_t>& words, std::string& error) {
    words.clear();
    std::ifstream probe(path);
    if (!probe) {
        error = path + " is missing";
        return false;
    }
    picture::Image image;
    try {
        image = picture::read_pnm(path);
    } catch (const std::exception& e) {
        error = e.what();
        return false;
    }
    if (image.channels != 1 || image.width != picture::kAlertWidth || image.height != picture::kAlertHeight ||
        image.maxval != 3) {
        error = path + " is not P5 256 x 192 at maxval 3";
        return false;
    }
    int last_row = -1;
    for (int y = 0; y < picture::kAlertHeight; ++y)
        for (int x = 0; x < picture::kAlertWidth; ++x)
            if (image.data[y * picture::kAlertWidth + x] > 3) {
                error = path + " has a sample above 3";
                return false;
            } else if (image.data[y * picture::kAlertWidth + x]) {
                last_row = y;
            }
    for (int y = 0; y <= last_row; ++y)
        for (int w = 0; w < 8; ++w) {
            uint64_t word = 0;
            for (int t = 0; t < 32; ++t)
                word |= static_cast<uint64_t>(image.data[y * picture::kAlertWidth + 32 * w + t]) << (2 * t);
            words.push_back(word);
        }
    return true;
}

// POSE MOTION
picture::Pose pose_at(double t_s, double rate_dps, double tilt_deg, double amplitude_deg) {
    // turn about an axis tilted from yaw toward roll, back and forth with the given amplitude
    double angle = rate_dps * t_s;
    if (amplitude_deg > 0) {
        double period = 4 * amplitude_deg / std::max(rate_dps, 1e-9);
        double phase = std::fmod(t_s, period) / period;
        angle = amplitude_deg * (phase < 0.5 ? 4 * phase - 1 : 3 - 4 * phase);
    }
    double a = angle * M_PI / 180, tilt = tilt_deg * M_PI / 180;
    double k[3] = {0, std::cos(tilt), std::sin(tilt)};
    double c = std::cos(a), s = std::sin(a), v = 1 - c;
    double m[3][3] = {{c + k[0] * k[0] * v, k[0] * k[1] * v - k[2] * s, k[0] * k[2] * v + k[1] * s},
                      {k[1] * k[0] * v + k[2] * s, c + k[1] * k[1] * v, k[1] * k[2] * v - k[0] * s},
                      {k[2] * k[0] * v - k[1] * s, k[2] * k[1] * v + k[0] * s, c + k[2] * k[2] * v}};
    picture::Pose pose;
    for (int i = 0; i < 9; ++i) pose.r[i] = static_cast<int32_t>(std::lround(m[i / 3][i % 3] * 65536));
    return pose;
}

// REFERENCE
const char* const kLayerNames[picture::kLayers] = {"scene", "sensor", "symbology", "alerts"};

std::string LayerFrame::text() const {
    if (frame < 0) return "masked";
    if (split == 0) return std::to_string(frame);
    return std::to_string(frame) + "/" + std::to_string(frame + 1) + " at row " + std::to_string(split);
}

Reference::Reference() {
    std::vector<uint16_t> black(static_cast<size_t>(kWidth) * kHeight, 0);
    base_.set_scene(black);
}

void Reference::frame_sent(int layer, uint64_t frame, uint64_t end_ps) { frame_end_[layer][frame] = end_ps; }

bool Reference::frame_known(int layer, uint64_t frame) const { return frame_end_[layer].count(frame) != 0; }

uint64_t Reference::frame_end(int layer, uint64_t frame) const {
    auto it = frame_end_[layer].find(frame);
    return it == frame_end_[layer].end() ? UINT64_MAX : it->second;
}

void Reference::source_returned(int layer, uint64_t frame, unsigned line, uint64_t t_ps) {
    returns_[layer].push_back({frame, line, t_ps});
    if (returns_[layer].size() > 4) returns_[layer].erase(returns_[layer].begin());
}

// Source row y lies at y' = (y + R) mod V, so the first row stored is s = (V - R) mod V. It follows
// the return's row in the same frame, or else lies in the next frame, because the capture starts
// within a few lines. Rows s to V - 1 are of that frame and rows 0 to s - 1 of the one after.
LayerFrame Reference::ring_published(int layer, unsigned origin, uint64_t t_ps) {
    for (auto r = returns_[layer].rbegin(); r != returns_[layer].rend(); ++r) {
        if (r->t_ps >= t_ps) continue;
        if (r->ring_known) break;
        unsigned first = (source_lines_ - origin % source_lines_) % source_lines_;
        bool same_frame = first >= r->line && r->line < source_lines_;
        if (planted_ring_ == "origin") first = (first + 1) % source_lines_;
        if (planted_ring_ == "frame") same_frame = true;
        r->ring = LayerFrame{static_cast<int64_t>(r->frame + (same_frame ? 0 : 1)), static_cast<int>(first)};
        r->ring_known = true;
        return r->ring;
    }
    return LayerFrame{};
}

// The frame a return cut into is never stored whole, nor are those a ring buffer holds in part.
bool Reference::stored_whole(int layer, uint64_t frame) const {
    for (const Return& r : returns_[layer]) {
        if (frame == r.frame && r.line > 0 && r.line < source_lines_) return false;
        if (r.ring_known && r.ring.split > 0 &&
            (frame == static_cast<uint64_t>(r.ring.frame) || frame == static_cast<uint64_t>(r.ring.frame) + 1))
            return false;
    }
    return true;
}

void Reference::pose_committed(const CommittedPose& pose) {
    poses_.push_back(pose);
    while (poses_.size() > 64) poses_.pop_front();
}

const CommittedPose* Reference::pose_by_serial(int serial, uint64_t before_ps) const {
    for (auto it = poses_.rbegin(); it != poses_.rend(); ++it)
        if (static_cast<int>(it->serial) == serial && it->commit_ps <= before_ps) return &*it;
    return nullptr;
}

const CommittedPose* Reference::newest_pose(uint64_t before_ps) const {
    for (auto it = poses_.rbegin(); it != poses_.rend(); ++it)
        if (it->commit_ps <= before_ps) return &*it;
    return nullptr;
}

unsigned Reference::stored_layers_shown() const {
    unsigned mask = 0;
    for (int layer = 0; layer < kStored; ++layer)
        if (base_.registers().enabled(layer) && (built_ >> layer & 1)) mask |= 1u << layer;
    return mask;
}

// SOURCE FRAMES
// A buffer written after a return holds rows from `split` on of the frame it started in, and the
// rows above of the next frame.
const std::vector<uint16_t>& Reference::scene_frame(const LayerFrame& f) {
    auto key = std::make_pair(0, f);
    auto it = scene_frames_.find(key);
    if (it != scene_frames_.end()) return it->second;
    std::vector<uint16_t> rgb565(static_cast<size_t>(kWidth) * kHeight, 0);
    for (unsigned y = 0; y < source_lines_ && y < static_cast<unsigned>(kHeight); ++y) {
        uint64_t frame = static_cast<int>(y) < f.split ? f.frame + 1 : f.frame;
        for (unsigned x = 0; x < static_cast<unsigned>(kWidth); ++x) {
            uint32_t rgb = scene_pixel(pattern_[0], frame, x, y);
            uint32_t r5 = (rgb >> 19) & 0x1F, g6 = (rgb >> 10) & 0x3F, b5 = (rgb >> 3) & 0x1F;
            rgb565[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(r5 << 11 | g6 << 5 | b5);
        }
    }
    if (scene_frames_.size() >= 12) scene_frames_.erase(scene_frames_.begin());
    return scene_frames_[key] = std::move(rgb565);
}

const std::vector<uint8_t>& Reference::gray_frame(int layer, const LayerFrame& f) {
    auto key = std::make_pair(layer, f);
    auto it = gray_frames_.find(key);
    if (it != gray_frames_.end()) return it->second;
    std::vector<uint8_t> texels(static_cast<size_t>(kWidth) * kHeight, 0);
    for (unsigned y = 0; y < source_lines_ && y < static_cast<unsigned>(kHeight); ++y) {
        uint64_t frame = static_cast<int>(y) < f.split ? f.frame + 1 : f.frame;
        for (unsigned x = 0; x < static_cast<unsigned>(kWidth); ++x)
            texels[static_cast<size_t>(y) * kWidth + x] = layer == picture::kSensor
                                                              ? sensor_pixel(pattern_[1], frame, x, y)
                                                              : symbol_pixel(pattern_[2], frame, x, y);
    }
    if (gray_frames_.size() >= 24) {
        // drop the oldest frame of this layer
        for (auto g = gray_frames_.begin(); g != gray_frames_.end(); ++g)
            if (g->first.first == layer) {
                gray_frames_.erase(g);
                break;
            }
    }
    return gray_frames_[key] = std::move(texels);
}

const picture::Model& Reference::model_for(const LayerFrames& frames, unsigned missing) {
    LayerFrames key_frames = frames;
    for (auto& f : key_frames)
        if (!f.shown()) f = LayerFrame{};
    auto key = std::make_pair(key_frames, missing);
    auto it = models_.find(key);
    if (it != models_.end()) return *it->second;
    auto model = std::make_unique<picture::Model>(base_);
    model->set_built(built_ & ~missing);
    if (key_frames[0].shown()) model->set_scene(scene_frame(key_frames[0]));
    if (key_frames[1].shown()) model->set_sensor(gray_frame(picture::kSensor, key_frames[1]));
    if (key_frames[2].shown()) model->set_symbology(gray_frame(picture::kSymbology, key_frames[2]));
    while (model_order_.size() >= 16) {
        models_.erase(model_order_.front());
        model_order_.pop_front();
    }
    model_order_.push_back(key);
    auto& stored = models_[key];
    stored = std::move(model);
    return *stored;
}

picture::Line Reference::render(int eye, int line, const Candidate& c, picture::LineTrace* trace) {
    picture::LineMasks masks;
    masks.world_masked = c.world_masked;
    for (int layer = 0; layer < kStored; ++layer)
        if (!c.frames[layer].shown()) masks.layer_mask |= 1u << layer;
    ++renders;
    return model_for(c.frames, c.missing)
        .render_line(eye, line, c.pose ? c.pose->pose : picture::Pose::identity(), masks, trace);
}

Reference::Score Reference::score(const picture::Line& line, const std::vector<uint32_t>& pixels) const {
    Score s;
    s.error = 0;
    for (int x = 0; x < kWidth; ++x) {
        uint32_t want = static_cast<uint32_t>(line[x].red) << 16 | line[x].green << 8 | line[x].blue;
        if (want == pixels[x]) continue;
        if (s.bad++ == 0) {
            s.first_bad = x;
            s.got = pixels[x];
            s.expected = want;
        }
        for (int shift = 0; shift < 24; shift += 8)
            s.error += static_cast<uint64_t>(std::abs(static_cast<int>((want >> shift) & 0xFF) -
                                                      static_cast<int>((pixels[x] >> shift) & 0xFF)));
    }
    return s;
}

bool Reference::same(int eye, int line, const Candidate& c, const std::vector<uint32_t>& pixels) {
    return score(render(eye, line, c), pixels).bad == 0;
}

std::vector<LayerFrame> Reference::frame_options(int layer, uint64_t start_ps, const LayerFrame& preferred) const {
    std::vector<LayerFrame> options;
    auto add = [&](const LayerFrame& f) {
        for (const auto& o : options)
            if (o == f) return;
        options.push_back(f);
    };
    if (!(stored_layers_shown() >> layer & 1)) return {LayerFrame{}};
    if (!preferred.shown()) add(LayerFrame{});
    if (preferred.shown()) add(preferred);
    unsigned whole = 0;
    for (auto it = frame_end_[layer].rbegin(); it != frame_end_[layer].rend() && whole < 4; ++it)
        if (it->second < start_ps && stored_whole(layer, it->first)) {
            add(LayerFrame{static_cast<int64_t>(it->first), 0});
            ++whole;
        }
    for (const Return& r : returns_[layer])
        if (r.ring_known && r.t_ps < start_ps && start_ps - r.t_ps < return_window_ps_) add(r.ring);
    add(LayerFrame{});
    return options;
}

LineFinding Reference::check(int eye, int line, const std::vector<uint32_t>& pixels, uint64_t start_ps,
                             const Preferred& preferred) {
    LineFinding finding;
    finding.black = std::all_of(pixels.begin(), pixels.end(), [](uint32_t p) { return p == 0; });
    const auto& regs = base_.registers();

    // CANDIDATES
    std::array<std::vector<LayerFrame>, kStored> layer_options;
    for (int layer = 0; layer < kStored; ++layer)
        layer_options[layer] = frame_options(layer, start_ps, preferred.frames[layer]);
    bool world_used = false;
    for (int layer = 0; layer < kStored; ++layer)
        world_used |= (stored_layers_shown() >> layer & 1) && regs.world(layer);
    // poses as (pose, world masked), nullptr with false being the identity of a line without world layers
    std::vector<std::pair<const CommittedPose*, bool>> pose_options;
    if (world_used) {
        const CommittedPose* pref = pose_by_serial(preferred.serial, start_ps);
        if (preferred.world_masked) pose_options.push_back({nullptr, true});
        if (pref) pose_options.push_back({pref, false});
        unsigned count = 0;
        for (auto it = poses_.rbegin(); it != poses_.rend() && count < 6; ++it)
            if (it->commit_ps <= start_ps && &*it != pref) {
                pose_options.push_back({&*it, false});
                ++count;
            }
        if (!preferred.world_masked) pose_options.push_back({nullptr, true});
    } else {
        pose_options.push_back({nullptr, false});
    }

    // SEARCH
    // The previous line's candidate, then every layer on its newest frame, then one dimension at a
    // time toward the smallest error, then (for a few lines) every combination.
    Candidate best;
    Score best_score;
    bool found = false;
    auto dimension_count = [&](int d) {
        return d < kStored ? layer_options[d].size() : pose_options.size();
    };
    auto with = [&](Candidate c, int d, size_t option) {
        if (d < kStored) {
            c.frames[d] = layer_options[d][option];
        } else {
            c.pose = pose_options[option].first;
            c.world_masked = pose_options[option].second;
        }
        return c;
    };
    auto trial = [&](const Candidate& c) {
        Score s = score(render(eye, line, c), pixels);
        if (s.error < best_score.error) {
            best = c;
            best_score = s;
        }
        if (s.bad == 0) found = true;
        return s.bad == 0;
    };
    auto descend = [&](Candidate start, int rounds) {
        if (trial(start)) return true;
        Candidate current = start;
        for (int round = 0; round < rounds; ++round) {
            bool moved = false;
            // the pose first: one world mask explains a line better than every world layer masked
            for (int d : {kStored, 0, 1, 2})
                for (size_t option = 0; option < dimension_count(d); ++option) {
                    Candidate c = with(current, d, option);
                    uint64_t before = best_score.error;
                    if (trial(c)) return true;
                    if (best_score.error < before) {
                        current = c;
                        moved = true;
                    }
                }
            if (!moved) break;
        }
        return false;
    };

    // A stored layer left out looks the same as one masked, so only the alerts are tried left out.
    std::vector<unsigned> missing_order = {preferred.missing};
    if (preferred.missing != 0) missing_order.push_back(0);
    else missing_order.push_back(1u << picture::kAlerts);

    for (size_t step = 0; step < missing_order.size() && !found; ++step) {
        unsigned missing = missing_order[step];
        if ((missing & built_) != missing) continue;
        Candidate start;
        start.missing = missing;
        for (int layer = 0; layer < kStored; ++layer) start.frames[layer] = layer_options[layer][0];
        start.pose = pose_options[0].first;
        start.world_masked = pose_options[0].second;
        if (descend(start, 1)) break;

        Candidate newest = start;
        for (int layer = 0; layer < kStored; ++layer)
            for (const auto& f : layer_options[layer])
                if (f.shown() && f.split == 0) {
                    newest.frames[layer] = f;
                    break;
                }
        for (const auto& p : pose_options)
            if (p.first && !p.second) {
                newest.pose = p.first;
                newest.world_masked = false;
                if (p.first != start.pose) break;
            }
        if (descend(newest, 3)) break;
        if (step > 1 || exhaustive_budget == 0) continue;

        --exhaustive_budget;
        size_t total = 1;
        for (int d = 0; d <= kStored; ++d) total *= dimension_count(d);
        for (size_t n = 0; n < total && !found; ++n) {
            Candidate c = start;
            size_t rest = n;
            for (int d = 0; d <= kStored; ++d) {
                c = with(c, d, rest % dimension_count(d));
                rest /= dimension_count(d);
            }
            trial(c);
        }
    }

    finding.frames = best.frames;
    finding.serial = best.pose ? static_cast<int>(best.pose->serial) : -1;
    finding.world_masked = best.world_masked;
    finding.missing = best.missing;
    for (int layer = 0; layer < kStored; ++layer)
        if (!best.frames[layer].shown() && (stored_layers_shown() >> layer & 1)) finding.layer_mask |= 1u << layer;
    finding.bad_pixels = best_score.bad;
    finding.first_bad = best_score.first_bad;
    finding.got = best_score.got;
    finding.expected = best_score.expected;
    if (!found) return finding;
    finding.matched = true;

    // AMBIGUITY
    // A part of the schedule that another candidate reproduces says nothing about the design.
    for (int layer = 0; layer < kStored; ++layer) {
        finding.frame_ambiguous[layer] = finding.mask_ambiguous[layer] = true;
        if (!(stored_layers_shown() >> layer & 1) || (best.missing >> layer & 1)) continue;
        Candidate other = best;
        if (best.frames[layer].shown()) {
            finding.frame_ambiguous[layer] = false;
            for (const auto& f : layer_options[layer])
                if (f.shown() && f != best.frames[layer]) {
                    other.frames[layer] = f;
                    if ((finding.frame_ambiguous[layer] = same(eye, line, other, pixels))) break;
                }
            other.frames[layer] = LayerFrame{};
            finding.mask_ambiguous[layer] = same(eye, line, other, pixels);
        } else {
            for (const auto& f : layer_options[layer])
                if (f.shown()) {
                    other.frames[layer] = f;
                    finding.mask_ambiguous[layer] = same(eye, line, other, pixels);
                    break;
                }
        }
    }
    finding.pose_ambiguous = true;
    if (best.pose) {
        for (const auto& p : pose_options)
            if (p.first && p.first != best.pose) {
                Candidate other = best;
                other.pose = p.first;
                finding.pose_ambiguous = same(eye, line, other, pixels);
                break;
            }
    }
    finding.world_ambiguous = true;
    if (world_used) {
        Candidate other = best;
        other.world_masked = !best.world_masked;
        if (best.world_masked) {
            other.pose = nullptr;
            for (const auto& p : pose_options)
                if (p.first) {
                    other.pose = p.first;
                    break;
                }
        } else {
            other.pose = nullptr;
        }
        finding.world_ambiguous = same(eye, line, other, pixels);
    }
    return finding;
}

bool Reference::newest_black(int eye, int line, uint64_t start_ps, unsigned missing) {
    Candidate c;
    c.missing = missing;
    for (int layer = 0; layer < kStored; ++layer)
        for (const auto& f : frame_options(layer, start_ps, LayerFrame{}))
            if (f.shown() && f.split == 0) {
                c.frames[layer] = f;
                break;
            }
    c.pose = newest_pose(start_ps);
    picture::Line rendered = render(eye, line, c);
    return std::all_of(rendered.begin(), rendered.end(),
                       [](const picture::Rgb& p) { return p.red == 0 && p.green == 0 && p.blue == 0; });
}

Reference::Candidate Reference::candidate_of(const LineFinding& finding) {
    Candidate c;
    c.frames = finding.frames;
    c.pose = finding.serial >= 0 ? pose_by_serial(finding.serial, UINT64_MAX) : nullptr;
    c.world_masked = finding.world_masked;
    c.missing = finding.missing;
    return c;
}

int Reference::splits(int eye, int line, const LineFinding& finding) {
    Candidate c = candidate_of(finding);
    auto trace = std::make_unique<picture::LineTrace>();
    render(eye, line, c, trace.get());
    return trace->splits;
}

void Reference::explain(std::FILE* out, int eye, int line, const std::vector<uint32_t>& pixels,
                        const LineFinding& finding, unsigned limit) {
    Candidate c = candidate_of(finding);
    auto trace = std::make_unique<picture::LineTrace>();
    picture::Line expected = render(eye, line, c, trace.get());
    std::fprintf(out, "eye %d line %d scene %s sensor %s symbology %s serial %d world masked %d left out 0x%x\n", eye,
                 line, finding.frames[0].text().c_str(), finding.frames[1].text().c_str(),
                 finding.frames[2].text().c_str(), finding.serial, finding.world_masked, finding.missing);
    // the same line from the neighbouring scene frames, to tell stale tiles from wrong ones
    std::vector<std::pair<int64_t, picture::Line>> others;
    if (finding.frames[0].shown())
        for (int64_t f = finding.frames[0].frame - 3; f <= finding.frames[0].frame + 1; ++f)
            if (f >= 0 && f != finding.frames[0].frame && frame_known(0, static_cast<uint64_t>(f))) {
                Candidate o = c;
                o.frames[0] = LayerFrame{f, 0};
                others.push_back({f, render(eye, line, o)});
            }
    // Differing pixels in runs (gaps below 8 pixels joined), and how many of them are black. With a
    // layer left out the runs are given against the whole model too.
    auto differing = [&](const picture::Line& model_line) {
        auto differs = [&](int at) {
            uint32_t want = static_cast<uint32_t>(model_line[at].red) << 16 | model_line[at].green << 8 |
                            model_line[at].blue;
            return want != pixels[at];
        };
        std::string spans;
        for (int x = 0; x < kWidth;) {
            if (!differs(x)) {
                ++x;
                continue;
            }
            int first = x, last = x, count = 0, black = 0;
            for (; x < kWidth && x - last < 8; ++x)
                if (differs(x)) {
                    last = x;
                    ++count;
                    black += pixels[x] == 0;
                }
            spans += " " + std::to_string(first) + "-" + std::to_string(last) + " (" + std::to_string(count) + ", " +
                     std::to_string(black) + " black)";
        }
        return spans;
    };
    std::fprintf(out, "  differing x:%s\n", differing(expected).c_str());
    if (c.missing) {
        Candidate whole = c;
        whole.missing = 0;
        std::fprintf(out, "  differing x with every layer:%s\n", differing(render(eye, line, whole)).c_str());
    }
    unsigned shown = 0;
    for (int x = 0; x < kWidth && shown < limit; ++x) {
        uint32_t want = static_cast<uint32_t>(expected[x].red) << 16 | expected[x].green << 8 | expected[x].blue;
        if (want == pixels[x]) continue;
        ++shown;
        std::fprintf(out, "  x %4d got %06x expected %06x", x, pixels[x], want);
        for (int color = 0; color < picture::kColors; ++color) {
            const auto& p = trace->pixels[color][x];
            const auto& s = p.position[picture::kScene];
            std::fprintf(out, "  c%d (%d,%d)+(%d,%d) val", color, s.x0, s.y0, s.fx, s.fy);
            for (int layer = 0; layer < picture::kLayers; ++layer)
                std::fprintf(out, " %d", p.sampled[layer] ? p.val[layer] : -1);
        }
        for (const auto& other : others) {
            uint32_t v = static_cast<uint32_t>(other.second[x].red) << 16 | other.second[x].green << 8 |
                         other.second[x].blue;
            if (v == pixels[x]) std::fprintf(out, "  = scene frame %lld", (long long)other.first);
        }
        std::fprintf(out, "\n");
    }
}
