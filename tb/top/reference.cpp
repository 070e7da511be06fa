#include "reference.h"

#include <cmath>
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

// SCENE PICTURE
uint32_t scene_pixel(const std::string& pattern, uint64_t frame, unsigned x, unsigned y) {
    uint64_t h = (static_cast<uint64_t>(x) * 0x9E3779B1u) ^ (static_cast<uint64_t>(y) * 0x85EBCA77u) ^
                 ((frame + 1) * 0xC2B2AE3D27D4EB4Full);
    h ^= h >> 29;
    h *= 0xBF58476D1CE4E5B9ull;
    h ^= h >> 32;
    if (pattern == "smooth") {
        // gradients that move with the frame, plus a fine checker that shows texel errors
        uint32_t r = (x * 2 + frame * 23) & 0xFF;
        uint32_t g = (y * 3 + (x >> 3) + frame * 41) & 0xFF;
        uint32_t b = (((x ^ y) & 1) ? 0xC0 : 0x40) ^ static_cast<uint32_t>((frame * 37) & 0x3F);
        return r << 16 | g << 8 | b;
    }
    return static_cast<uint32_t>(h & 0xFFFFFF);
}

std::vector<uint64_t> alert_pattern(unsigned rows) {
    std::vector<uint64_t> words;
    for (unsigned row = 0; row < rows; ++row)
        for (unsigned w = 0; w < 8; ++w) {
            uint64_t word = 0;
            for (unsigned t = 0; t < 32; ++t) {
                unsigned x = w * 32 + t;
                unsigned texel = (x / 4 + row) % 9 == 0 ? 3 : ((x + 3 * row) % 13 == 0 ? 2 : ((x ^ row) % 17 == 0));
                word |= static_cast<uint64_t>(texel) << (2 * t);
            }
            words.push_back(word);
        }
    return words;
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
Reference::Reference() {
    std::vector<uint16_t> black(static_cast<size_t>(kWidth) * kHeight, 0);
    base_.set_scene(black);
}

void Reference::frame_sent(uint64_t frame, uint64_t end_ps) { frame_end_[frame] = end_ps; }

bool Reference::frame_known(uint64_t frame) const { return frame_end_.count(frame) != 0; }

uint64_t Reference::frame_end(uint64_t frame) const {
    auto it = frame_end_.find(frame);
    return it == frame_end_.end() ? UINT64_MAX : it->second;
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

const picture::Model& Reference::model_for(uint64_t frame) {
    auto it = frame_models_.find(frame);
    if (it != frame_models_.end()) return *it->second;
    auto model = std::make_unique<picture::Model>(base_);
    std::vector<uint16_t> rgb565(static_cast<size_t>(kWidth) * kHeight, 0);
    for (unsigned y = 0; y < source_lines_ && y < static_cast<unsigned>(kHeight); ++y)
        for (unsigned x = 0; x < static_cast<unsigned>(kWidth); ++x) {
            uint32_t rgb = scene_pixel(pattern_, frame, x, y);
            uint32_t r5 = (rgb >> 19) & 0x1F, g6 = (rgb >> 10) & 0x3F, b5 = (rgb >> 3) & 0x1F;
            rgb565[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(r5 << 11 | g6 << 5 | b5);
        }
    model->set_scene(rgb565);
    while (frame_models_.size() >= 6) frame_models_.erase(frame_models_.begin());
    auto& stored = frame_models_[frame];
    stored = std::move(model);
    return *stored;
}

bool Reference::same(const picture::Line& line, const std::vector<uint32_t>& pixels, LineFinding* finding) const {
    unsigned bad = 0;
    for (int x = 0; x < kWidth; ++x) {
        uint32_t want = static_cast<uint32_t>(line[x].red) << 16 | line[x].green << 8 | line[x].blue;
        if (want != pixels[x]) {
            if (bad == 0 && finding) {
                finding->first_bad = x;
                finding->got = pixels[x];
                finding->expected = want;
            }
            ++bad;
        }
    }
    if (finding) finding->bad_pixels = bad;
    return bad == 0;
}

unsigned Reference::stored_layers_enabled() const {
    unsigned mask = 0;
    for (int layer = 0; layer < picture::kStoredLayers; ++layer)
        if (base_.registers().enabled(layer)) mask |= 1u << layer;
    return mask;
}

namespace {
picture::LineMasks masks_shown(picture::LineMasks masks) {
    masks.layer_mask &= ~(1u << picture::kScene);
    return masks;
}
}  // namespace

LineFinding Reference::check(int eye, int line, const std::vector<uint32_t>& pixels, uint64_t start_ps,
                             uint64_t end_ps, int64_t preferred_frame, int preferred_serial,
                             bool preferred_world_masked, bool preferred_scene_mask) {
    (void)end_ps;
    LineFinding best;
    best.bad_pixels = kWidth + 1;
    bool black = true;
    for (uint32_t p : pixels) black &= p == 0;

    const auto& regs = base_.registers();
    bool scene_on = regs.enabled(picture::kScene);
    bool world_used = false;
    for (int layer = 0; layer < picture::kLayers - 1; ++layer)
        world_used |= regs.enabled(layer) && regs.world(layer);

    // sensor and symbology are not driven, so their ports are lost and their layers masked
    unsigned lost = (1u << picture::kSensor) | (1u << picture::kSymbology);

    // candidate source frames, newest first, the preferred one ahead
    std::vector<int64_t> frames;
    if (scene_on) {
        if (preferred_frame >= 0 && frame_known(preferred_frame)) frames.push_back(preferred_frame);
        for (auto it = frame_end_.rbegin(); it != frame_end_.rend() && frames.size() < 5; ++it)
            if (it->second < start_ps && static_cast<int64_t>(it->first) != preferred_frame)
                frames.push_back(static_cast<int64_t>(it->first));
    }
    if (preferred_scene_mask) frames.insert(frames.begin(), -1);
    else frames.push_back(-1);

    // candidate poses, newest first
    std::vector<const CommittedPose*> poses;
    if (world_used) {
        if (const CommittedPose* p = pose_by_serial(preferred_serial, start_ps)) poses.push_back(p);
        for (auto it = poses_.rbegin(); it != poses_.rend() && poses.size() < 6; ++it)
            if (it->commit_ps <= start_ps && static_cast<int>(it->serial) != preferred_serial) poses.push_back(&*it);
    }

    picture::Pose identity = picture::Pose::identity();
    for (int64_t frame : frames) {
        const picture::Model& model = frame >= 0 ? model_for(static_cast<uint64_t>(frame)) : base_;
        picture::LineMasks masks;
        masks.layer_mask = lost | (frame < 0 ? 1u : 0u);

        // world-masked first if preferred, then each pose; with no world layer shown the pose is not seen
        bool world_shown = false;
        for (int layer = 0; layer < picture::kStoredLayers; ++layer)
            world_shown |= regs.enabled(layer) && regs.world(layer) && !(masks.layer_mask >> layer & 1);
        std::vector<std::pair<const CommittedPose*, bool>> options;
        if (!world_shown) {
            options.push_back({nullptr, false});
        } else {
            if (preferred_world_masked) options.push_back({nullptr, true});
            for (const CommittedPose* p : poses) options.push_back({p, false});
            if (!preferred_world_masked) options.push_back({nullptr, true});
        }
        for (const auto& option : options) {
            masks.world_masked = option.second;
            const picture::Pose& pose = option.first ? option.first->pose : identity;
            picture::Line expected = model.render_line(eye, line, pose, masks);
            ++renders;
            LineFinding finding;
            if (same(expected, pixels, &finding)) {
                finding.matched = true;
                finding.source_frame = frame;
                finding.serial = option.first ? static_cast<int>(option.first->serial) : -1;
                finding.world_masked = option.second;
                finding.layer_mask = masks.layer_mask;
                finding.black = black;

                // Lines whose footprint misses the source, or shows no world layer, look the same under
                // other candidates. Such a line says nothing about its frame or its pose.
                for (int64_t other : frames) {
                    if (frame < 0 || other < 0 || other == frame) continue;
                    ++renders;
                    finding.frame_ambiguous =
                        same(model_for(static_cast<uint64_t>(other)).render_line(eye, line, pose, masks), pixels, nullptr);
                    break;
                }
                // A line that shows no scene texel matches the masked scene and any frame alike.
                if (frame < 0)
                    for (int64_t other : frames) {
                        if (other < 0) continue;
                        ++renders;
                        finding.frame_ambiguous =
                            same(model_for(static_cast<uint64_t>(other)).render_line(eye, line, pose, masks_shown(masks)),
                                 pixels, nullptr);
                        break;
                    }
                finding.pose_ambiguous = true;
                if (option.first) {
                    for (const CommittedPose* p : poses) {
                        if (p == option.first) continue;
                        ++renders;
                        const picture::Model& again = frame >= 0 ? model_for(static_cast<uint64_t>(frame)) : base_;
                        finding.pose_ambiguous = same(again.render_line(eye, line, p->pose, masks), pixels, nullptr);
                        break;
                    }
                }

                // A line whose world layers show nothing looks the same masked for pose age or not.
                if (world_shown) {
                    picture::LineMasks other = masks;
                    other.world_masked = !option.second;
                    const CommittedPose* p = option.first ? option.first : (poses.empty() ? nullptr : poses.front());
                    if (p || option.first == nullptr) {
                        ++renders;
                        finding.world_ambiguous =
                            same(model.render_line(eye, line, p ? p->pose : identity, other), pixels, nullptr);
                    }
                }
                return finding;
            }
            if (finding.bad_pixels < best.bad_pixels) {
                best = finding;
                best.source_frame = frame;
                best.serial = option.first ? static_cast<int>(option.first->serial) : -1;
                best.world_masked = option.second;
                best.layer_mask = masks.layer_mask;
            }
        }
    }
    best.matched = false;
    best.black = black;
    return best;
}

void Reference::explain(std::FILE* out, int eye, int line, const std::vector<uint32_t>& pixels,
                        const LineFinding& finding, unsigned limit) {
    const CommittedPose* committed = finding.serial >= 0 ? pose_by_serial(finding.serial, UINT64_MAX) : nullptr;
    picture::Pose pose = committed ? committed->pose : picture::Pose::identity();
    picture::LineMasks masks;
    masks.world_masked = finding.world_masked;
    masks.layer_mask = finding.layer_mask;
    const picture::Model& model = finding.source_frame >= 0 ? model_for(static_cast<uint64_t>(finding.source_frame)) : base_;
    auto trace = std::make_unique<picture::LineTrace>();
    picture::Line expected = model.render_line(eye, line, pose, masks, trace.get());
    std::fprintf(out, "eye %d line %d frame %lld serial %d world masked %d layer mask %u\n", eye, line,
                 (long long)finding.source_frame, finding.serial, finding.world_masked, finding.layer_mask);
    // the same line from the neighbouring source frames, to tell stale tiles from wrong ones
    std::vector<std::pair<int64_t, picture::Line>> others;
    if (finding.source_frame >= 0)
        for (int64_t f = finding.source_frame - 3; f <= finding.source_frame + 1; ++f)
            if (f >= 0 && f != finding.source_frame && frame_known(static_cast<uint64_t>(f)))
                others.push_back({f, model_for(static_cast<uint64_t>(f)).render_line(eye, line, pose, masks)});
    unsigned shown = 0;
    for (int x = 0; x < kWidth && shown < limit; ++x) {
        uint32_t want = static_cast<uint32_t>(expected[x].red) << 16 | expected[x].green << 8 | expected[x].blue;
        if (want == pixels[x]) continue;
        ++shown;
        std::fprintf(out, "  x %4d got %06x expected %06x", x, pixels[x], want);
        for (int color = 0; color < picture::kColors; ++color) {
            const auto& p = trace->pixels[color][x];
            const auto& s = p.position[picture::kScene];
            std::fprintf(out, "  c%d %d (%d,%d)+(%d,%d) val %d", color, p.sampled[picture::kScene] ? 1 : 0, s.x0, s.y0,
                         s.fx, s.fy, p.val[picture::kScene]);
        }
        for (const auto& other : others) {
            uint32_t v = static_cast<uint32_t>(other.second[x].red) << 16 | other.second[x].green << 8 |
                         other.second[x].blue;
            if (v == pixels[x]) std::fprintf(out, "  = frame %lld", (long long)other.first);
        }
        std::fprintf(out, "\n");
    }
}
