// Fault injection on the top-level testbench: each upset of a seeded list runs in a forked copy of the run.
#include <fcntl.h>
#include <fnmatch.h>
#include <signal.h>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vhmd_top.h"
#include "Vhmd_top___024root.h"
#include "spi_master.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "video.h"

// HARNESS HOOK
// The harness is compiled in whole with its main renamed. Its model is replaced by a subclass, so
// that every evaluation passes through after_eval.
class FaultTop;
namespace fault {
void after_eval(FaultTop* top);
void model_end();
}  // namespace fault

class FaultTop : public Vhmd_top {
public:
    using Vhmd_top::Vhmd_top;
    ~FaultTop() { fault::model_end(); }
    void eval() {
        Vhmd_top::eval();
        fault::after_eval(this);
    }
};

#define Vhmd_top FaultTop
#define main harness_main
#include "tb_main.cpp"
#undef main
#undef Vhmd_top

// The upset targets are public for reading only, so that the model does not evaluate their fan-out
// as if they were inputs on every call. After an upset the model's settle pass recomputes every
// combinational net from the state as it stands, then the clock goes on.
void Vhmd_top___024root___eval_settle(Vhmd_top___024root* vlSelf);

namespace fault {

constexpr uint64_t kUsPs = 1000000;
constexpr double kLineUs = 1344 / 65.0;
// doc/interface.rst: a persistent disagreement sets the fault pin within 0.5 us of its start.
constexpr double kPersistentReportUs = 0.5;
// Lines at the end of a copy in which a double error's copy must show every line in time.
constexpr double kHangLines = 3;
constexpr uint64_t kPixelPsFault = 15385;  // one clk_pix period, rounded up

// The fault pin where the top has one, -1 where it has none (the stand-in).
template <typename T>
auto fault_pin(T* top, int) -> decltype(static_cast<int>(top->fault)) {
    return top->fault ? 1 : 0;
}
template <typename T>
int fault_pin(T*, long) {
    return -1;
}

// TARGETS
struct Target {
    std::string scope, name;
    const VerilatedVar* var = nullptr;
    uint8_t* data = nullptr;
    uint32_t elements = 1;
    uint32_t bits = 0;
    uint32_t stride = 0;
    std::string group, cls, unit, domain, position = "random";
    bool surveyed = false;
    std::string path() const { return scope + "." + name; }
    uint8_t* element(uint32_t e) const { return data + static_cast<size_t>(e) * stride; }
    bool get(uint32_t e, uint32_t b) const { return (element(e)[b / 8] >> (b % 8)) & 1; }
    void flip(uint32_t e, uint32_t b) const { element(e)[b / 8] ^= static_cast<uint8_t>(1u << (b % 8)); }
    void set(uint32_t e, uint32_t b, bool v) const {
        if (get(e, b) != v) flip(e, b);
    }
    uint64_t value(uint32_t e) const {
        uint64_t v = 0;
        std::memcpy(&v, element(e), std::min<uint32_t>(stride, 8));
        return bits < 64 ? v & ((1ull << bits) - 1) : v;
    }
};

// A row of the survey table (tb/fault/survey.py): one clocked variable of the design and its class.
struct Row {
    std::string scope, name, module, kind, domain, unit, cls, group, position;
    Target* target = nullptr;
};

// Required coverage: a group pattern and where (scope=GLOB or domain=NAME) it must have targets.
struct Expect {
    std::string groups, where, label;
    bool built = false;
    size_t targets = 0;
    unsigned injections = 0, failed = 0;
};

// Targets of an injection's selector, GROUPS[/WHERE][/bits=B,B..], found once.
struct Selection {
    std::vector<Target*> targets;
    uint64_t total_bits = 0;
    std::string cls;
    std::vector<uint32_t> bits;  // the upset bit is one of these, when given
    double shared_us = 0;        // placed on a port A read of a word that port B read this recently
};

struct EventSource {
    std::string name, scope, var;
    bool fall = false;
    Target* signal = nullptr;
    bool level = false;
    uint64_t count = 0;
};

// INJECTIONS AND COPIES
struct Injection {
    int child = 0;
    std::string when;  // microseconds, or release:<scope glob>
    std::string group, kind;
    uint64_t draw = 0;
    double window_us = 0;  // run after the upset, when longer than the campaign's
    // resolved in the copy
    uint64_t at_ps = 0;
    bool applied = false;
    std::string target;
    uint32_t element = 0, bit = 0, bit2 = 0;
    bool reached = false;
    // in the copy only
    bool armed = false, positioned = false, live_only = false, on_write = false, was_enabled = false;
    uint64_t last_address = 0, skip = 0;
    Target* enable = nullptr;
    Target* disable = nullptr;
    Target* address = nullptr;
    Target* store = nullptr;
    // the other port of a two-port store, for /shared=US
    double shared_us = 0;
    Target* peer_address = nullptr;
    Target* peer_enable = nullptr;
    Target* peer_disable = nullptr;
    std::map<uint64_t, uint64_t> peer_read_ps;
};

// Fault reports along the run: the FAULT_COUNT halves at the host port and the fault pin.
struct Report {
    uint64_t t_ps = 0;
    uint32_t corrected = 0, uncorrectable = 0, underrun = 0, split = 0, panel_errors = 0;
    int pin = -1;
};

struct Line {
    uint8_t eye = 0;
    uint64_t frame = 0;
    unsigned line = 0;
    uint64_t start_ps = 0, end_ps = 0;
    std::vector<uint32_t> pixels;
};

struct Child {
    int id = 0;
    int listed = 0;  // copy number in the list
    std::vector<int> injections;
    uint64_t start_ps = UINT64_MAX, end_ps = 0;
    bool triggered = false;  // start known
    pid_t pid = 0;
    bool forked = false, finished = false;
    int status = 0;
    double wall_s = 0;
    std::chrono::steady_clock::time_point wall_start;
};

struct Settings {
    std::string case_dir, out_dir, only;
    unsigned frames = 0, vlines = 32;
    unsigned lines_after = 0;  // active lines of each panel that a copy sees after its last upset
    double window_us = 1600, hold_us = 5, give_up_us = 2000, timeout_s = 900;
    int jobs = 1;
};

Settings settings;
std::vector<Row> rows;
std::vector<Expect> expects;
std::map<std::string, Selection> selections;
std::vector<EventSource> events;
std::set<std::string> instance_scopes;
std::vector<Target> targets;
std::vector<Injection> injections;
std::vector<Child> children;
std::vector<Report> reports;
Target* corrected_count = nullptr;
Target* uncorrectable_count = nullptr;
Target* underrun_counts[2] = {};
Target* split_count = nullptr;
uint64_t next_reap_ps = 0;
std::vector<Line> golden;
std::vector<Line> captured;
bool initialised = false, init_failed = false;
int child_index = -1;  // -1 in the fault-free run
LvdsReceiver* receivers[2] = {};
uint8_t panel_pins[2] = {};
uint64_t capture_from_ps = UINT64_MAX;
struct ResetWatch {
    Target* chains[3];
    bool held = true;
};
std::map<std::string, ResetWatch> resets;
std::vector<std::pair<std::string, ResetWatch>> reset_list;  // the same, walked on every evaluation
uint64_t next_fork_ps = UINT64_MAX;  // earliest start of a triggered copy not yet forked
std::vector<std::string> problems;
// Failed checks by list copy (-1 for the campaign), judged against the known misses by tb/fault/verdict.py.
std::map<int, std::set<std::string>> misses;
uint64_t last_ps = 0;
int last_pin = -1;
std::vector<uint64_t> board_resets;  // times the board reset pin fell
bool board_reset_low = false;
uint64_t copies_end_ps = 0;  // latest end reported by a finished copy

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

std::map<std::pair<std::string, std::string>, Target*> target_index;

Target* find_target(const std::string& scope, const std::string& name) {
    auto it = target_index.find({scope, name});
    return it == target_index.end() ? nullptr : it->second;
}

// DISCOVERY
// Every public variable of the model is a possible target. Groups claim them by scope and name.
void discover(FaultTop* top) {
    const VerilatedScopeNameMap* scopes = top->contextp()->scopeNameMap();
    if (scopes)
        for (const auto& s : *scopes) {
            const VerilatedVarNameMap* vars = s.second->varsp();
            if (!vars) continue;
            for (const auto& v : *vars) {
                const VerilatedVar& var = v.second;
                if (var.vltype() == VLVT_STRING || var.vltype() == VLVT_REAL) continue;
                Target t;
                t.scope = s.first;
                t.name = v.first;
                t.var = &var;
                t.data = static_cast<uint8_t*>(var.datap());
                t.bits = var.entBits();
                t.stride = var.entSize();
                for (int d = 1; d <= var.udims(); ++d) t.elements *= var.elements(d);
                targets.push_back(t);
            }
        }
    for (auto& t : targets) {
        if (t.scope.size() > 5 && t.scope.compare(t.scope.size() - 5, 5, ".host") == 0) {
            if (t.name == "corrected_count") corrected_count = &t;
            if (t.name == "uncorrectable_count") uncorrectable_count = &t;
            if (t.name == "underrun_left") underrun_counts[0] = &t;
            if (t.name == "underrun_right") underrun_counts[1] = &t;
            if (t.name == "split_count") split_count = &t;
        }
    }
    for (auto& t : targets) target_index[{t.scope, t.name}] = &t;
    auto& by_path = target_index;
    for (auto& r : rows) {
        auto it = by_path.find({r.scope, r.name});
        if (r.group.rfind("none.", 0) == 0 || r.position == "listed") continue;
        if (it == by_path.end()) {
            problems.push_back("survey target " + r.scope + "." + r.name + " (" + r.group +
                               ") is not public in this build");
            continue;
        }
        Target& t = *it->second;
        r.target = &t;
        t.surveyed = true;
        t.group = r.group;
        t.cls = r.cls;
        t.unit = r.unit;
        t.domain = r.domain;
        t.position = r.position;
        if (!settings.only.empty() && fnmatch(settings.only.c_str(), t.path().c_str(), 0) != 0) t.group.clear();
    }
    for (auto& e : events) {
        auto it = by_path.find({e.scope, e.var});
        e.signal = it == by_path.end() ? nullptr : it->second;
    }
    for (auto& t : targets)
        if (t.name == "chain_a") {
            ResetWatch w{{&t, find_target(t.scope, "chain_b"), find_target(t.scope, "chain_c")}};
            if (w.chains[1] && w.chains[2]) resets[t.scope] = w;
        }
    reset_list.assign(resets.begin(), resets.end());
}

bool where_holds(const std::string& where, const std::string& scope, const std::string& domain) {
    if (where.empty()) return true;
    if (where.rfind("scope=", 0) == 0) return fnmatch(where.c_str() + 6, scope.c_str(), 0) == 0;
    if (where.rfind("domain=", 0) == 0) return where.substr(7) == domain;
    return false;
}

// An injection names GROUPS (a glob of group names) and optionally /WHERE.
Selection& select(const std::string& selector) {
    auto found = selections.find(selector);
    if (found != selections.end()) return found->second;
    Selection& s = selections[selector];
    std::vector<std::string> parts;
    std::istringstream fields(selector);
    for (std::string f; std::getline(fields, f, '/');) parts.push_back(f);
    std::string groups_glob = parts.empty() ? "" : parts[0], where;
    for (size_t k = 1; k < parts.size(); ++k) {
        if (parts[k].rfind("shared=", 0) == 0) {
            s.shared_us = std::stod(parts[k].substr(7));
        } else if (parts[k].rfind("bits=", 0) == 0) {
            std::istringstream list(parts[k].substr(5));
            for (std::string b; std::getline(list, b, ',');) s.bits.push_back(static_cast<uint32_t>(std::stoul(b)));
        } else {
            where = parts[k];
        }
    }
    for (auto& t : targets) {
        if (t.group.empty() || t.group.rfind("none.", 0) == 0) continue;
        if (fnmatch(groups_glob.c_str(), t.group.c_str(), 0) != 0) continue;
        if (!where_holds(where, t.scope, t.domain)) continue;
        if (s.shared_us > 0 && t.position.rfind("onread:", 0) != 0) continue;
        s.targets.push_back(&t);
        s.total_bits += static_cast<uint64_t>(t.elements) * t.bits;
        s.cls = s.cls.empty() || s.cls == t.cls ? t.cls : "mixed";
    }
    if (s.cls.empty()) {
        // the class of an empty selection, from the group name
        s.cls = groups_glob.substr(0, groups_glob.find('.'));
    }
    return s;
}

// The copies of a triplicated bit: the same bit of the sibling variables (copy_a, copy_b, copy_c).
std::vector<Target*> siblings(const Target& t) {
    std::vector<Target*> out;
    if (t.name.size() < 2 || t.name[t.name.size() - 2] != '_') return out;
    std::string stem = t.name.substr(0, t.name.size() - 1);
    for (char c : {'a', 'b', 'c'}) {
        Target* s = find_target(t.scope, stem + c);
        if (s && s != &t) out.push_back(s);
    }
    return out;
}

// A reader's variable named by a target's position (onread:ADDRESS:ENABLE:SKIP), in the target's scope
// or in one of the two scopes above it, because RAM cells keep their words in a generate block.
Target* reader_of(const Target& t, const std::string& name) {
    std::string scope = t.scope;
    for (int up = 0; up < 3; ++up) {
        if (Target* a = find_target(scope, name)) return a;
        if (scope.rfind('.') == std::string::npos) break;
        scope.resize(scope.rfind('.'));
    }
    problems.push_back("target " + t.path() + ": reader variable " + name + " not found");
    return nullptr;
}

Target* address_of(const Target& t) {
    std::string rest = t.position.substr(t.position.find(':') + 1);
    return reader_of(t, rest.substr(0, rest.find(':')));
}

Target* target_of(const Injection& inj) {
    size_t dot = inj.target.rfind('.');
    return dot == std::string::npos ? nullptr : find_target(inj.target.substr(0, dot), inj.target.substr(dot + 1));
}

// Resolves the target, word and bits of an injection from its draw, at the moment it is applied.
bool resolve(Injection& inj) {
    Selection& sel = select(inj.group);
    if (sel.total_bits == 0) return false;
    uint64_t r = mix(inj.draw);
    uint64_t pick = r % sel.total_bits;
    Target* t = nullptr;
    for (Target* c : sel.targets) {
        uint64_t size = static_cast<uint64_t>(c->elements) * c->bits;
        if (pick < size) {
            t = c;
            break;
        }
        pick -= size;
    }
    if (!t) return false;
    inj.target = t->path();
    inj.element = static_cast<uint32_t>(pick / t->bits);
    inj.bit = static_cast<uint32_t>(pick % t->bits);
    r = mix(r);
    if (!sel.bits.empty()) {
        uint32_t b = sel.bits[r % sel.bits.size()];
        if (b < t->bits) inj.bit = b;
    }
    if (inj.kind == "double")
        inj.bit2 = static_cast<uint32_t>((inj.bit + 1 + mix(r) % std::max(1u, t->bits - 1)) % t->bits);
    return true;
}

// SCHEDULE
void child_times(Child& c, uint64_t first_ps) {
    c.start_ps = first_ps;
    uint64_t t = first_ps;
    for (int i : c.injections) {
        Injection& inj = injections[i];
        if (inj.when.rfind("release:", 0) != 0 && inj.when.rfind("event:", 0) != 0) inj.at_ps = static_cast<uint64_t>(std::stod(inj.when) * kUsPs);
        else inj.at_ps = first_ps;
        t = std::max(t, inj.at_ps + static_cast<uint64_t>(std::max(settings.window_us, inj.window_us) * kUsPs));
    }
    c.end_ps = t;
    c.triggered = true;
    next_fork_ps = std::min(next_fork_ps, first_ps);
}

// The copy runs a window past each upset. An upset that waits for a read moves its window with it.
uint64_t copy_end(const Child& c) {
    uint64_t t = c.start_ps;
    for (int i : c.injections) {
        const Injection& inj = injections[i];
        if (!inj.applied && inj.at_ps != UINT64_MAX) return UINT64_MAX;
        uint64_t at = inj.applied ? inj.at_ps : c.start_ps;
        t = std::max(t, at + static_cast<uint64_t>(std::max(settings.window_us, inj.window_us) * kUsPs));
    }
    return t;
}

void sample_reports(FaultTop* top, uint64_t now) {
    Report r;
    r.t_ps = now;
    r.corrected = corrected_count ? static_cast<uint32_t>(corrected_count->value(0)) : 0;
    r.uncorrectable = uncorrectable_count ? static_cast<uint32_t>(uncorrectable_count->value(0)) : 0;
    for (Target* u : underrun_counts)
        if (u) r.underrun += static_cast<uint32_t>(u->value(0));
    r.split = split_count ? static_cast<uint32_t>(split_count->value(0)) : 0;
    r.panel_errors = receivers[0]->errors() + receivers[1]->errors();
    r.pin = fault_pin(top, 0);
    if (reports.empty() || r.corrected != reports.back().corrected ||
        r.uncorrectable != reports.back().uncorrectable || r.underrun != reports.back().underrun ||
        r.split != reports.back().split || r.panel_errors != reports.back().panel_errors ||
        r.pin != reports.back().pin)
        reports.push_back(r);
}

Report report_at(const std::vector<Report>& list, uint64_t t_ps) {
    Report r;
    for (const auto& x : list) {
        if (x.t_ps > t_ps) break;
        r = x;
    }
    return r;
}

// RESULTS OF A COPY
void write_results(uint64_t now, int pin, bool cut) {
    std::string path = settings.out_dir + "/child_" + std::to_string(child_index) + ".bin";
    std::FILE* f = std::fopen(path.c_str(), "wb");
    if (!f) _exit(3);
    auto put = [&](const void* p, size_t n) { std::fwrite(p, 1, n, f); };
    auto put64 = [&](uint64_t v) { put(&v, 8); };
    auto puts = [&](const std::string& s) {
        put64(s.size());
        put(s.data(), s.size());
    };
    put64(0x4641554C54303032ull);
    const Child& c = children[child_index];
    put64(c.injections.size());
    for (int i : c.injections) {
        const Injection& inj = injections[i];
        put64(inj.applied);
        put64(inj.at_ps);
        puts(inj.target);
        put64(inj.element);
        put64(inj.bit);
        put64(inj.bit2);
        put64((inj.reached ? 1 : 0) | (inj.positioned ? 2 : 0));
    }
    put64(static_cast<uint64_t>(pin + 1));
    put64(receivers[0]->errors());
    put64(receivers[1]->errors());
    put64(now);
    put64(cut);
    put64(reports.size());
    for (const auto& r : reports) {
        put64(r.t_ps);
        put64(r.corrected);
        put64(r.uncorrectable);
        put64(r.underrun);
        put64(r.split);
        put64(r.panel_errors);
        put64(static_cast<uint64_t>(r.pin + 1));
    }
    put64(captured.size());
    for (const auto& l : captured) {
        put64(l.eye);
        put64(l.frame);
        put64(l.line);
        put64(l.start_ps);
        put64(l.end_ps);
        put64(l.pixels.size());
        put(l.pixels.data(), l.pixels.size() * 4);
    }
    std::fclose(f);
    std::ofstream(settings.out_dir + "/child_" + std::to_string(child_index) + ".end") << now;
}

// Drops the harness's own log files in a copy, which would otherwise write into the fault-free run's files.
void detach_harness_files() {
    int null_fd = open("/dev/null", O_WRONLY);
    for (int fd = 3; fd < 256; ++fd) {
        char link[64], target[512];
        std::snprintf(link, sizeof link, "/proc/self/fd/%d", fd);
        ssize_t n = readlink(link, target, sizeof target - 1);
        if (n <= 0) continue;
        target[n] = 0;
        std::string path = target;
        for (std::string name : {"/lines.txt", "/schedule.txt"})
            if (path.size() >= name.size() && path.compare(path.size() - name.size(), name.size(), name) == 0)
                dup2(null_fd, fd);
    }
    std::string log = settings.out_dir + "/child_" + std::to_string(child_index) + ".log";
    int log_fd = open(log.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    if (log_fd >= 0) {
        dup2(log_fd, 1);
        dup2(log_fd, 2);
    }
}

// Collects ended copies. Blocking waits poll, so that a copy past its time-out is killed.
void reap(bool block) {
    for (;;) {
        bool any = false;
        for (auto& c : children) {
            if (!c.forked || c.finished) continue;
            int status = 0;
            pid_t r = waitpid(c.pid, &status, WNOHANG);
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - c.wall_start).count();
            if (r == c.pid) {
                c.finished = true;
                c.status = status;
                c.wall_s = wall;
                any = true;
                std::ifstream end(settings.out_dir + "/child_" + std::to_string(c.id) + ".end");
                uint64_t end_ps = 0;
                if (end >> end_ps) copies_end_ps = std::max(copies_end_ps, end_ps);
            } else if (wall > settings.timeout_s) {
                kill(c.pid, SIGKILL);
                waitpid(c.pid, &status, 0);
                c.finished = true;
                c.status = -1;
                c.wall_s = wall;
                any = true;
            }
        }
        if (!block || any) return;
        usleep(20000);
    }
}

int running() {
    int n = 0;
    for (auto& c : children) n += c.forked && !c.finished;
    return n;
}

void fork_child(Child& c, FaultTop* top) {
    while (running() >= settings.jobs) {
        reap(true);
    }
    std::fflush(stdout);
    std::fflush(stderr);
    c.wall_start = std::chrono::steady_clock::now();
    pid_t pid = fork();
    if (pid < 0) {
        problems.push_back("fork failed for copy " + std::to_string(c.id));
        c.forked = c.finished = true;
        c.status = -2;
        return;
    }
    if (pid == 0) {
        child_index = c.id;
        captured.clear();
        golden.clear();
        detach_harness_files();
        std::printf("copy %d forked at %.3f us\n", c.id, top->contextp()->time() / 1e6);
        return;
    }
    c.pid = pid;
    c.forked = true;
}

// PANELS
void on_line(int eye, const ReceivedLine& l) {
    if (l.start_ps < capture_from_ps) return;
    Line line;
    line.eye = static_cast<uint8_t>(eye);
    line.frame = l.frame;
    line.line = l.line;
    line.start_ps = l.start_ps;
    line.end_ps = l.end_ps;
    line.pixels = l.pixels;
    (child_index < 0 ? golden : captured).push_back(std::move(line));
}

bool initialise(FaultTop* top) {
    discover(top);
    // required coverage, judged on the targets of this build
    for (auto& e : expects) {
        Selection& sel = select(e.groups + "/" + e.where);
        e.targets = sel.targets.size();
        if (e.where.rfind("scope=", 0) == 0) {
            for (const auto& scope : instance_scopes)
                if (fnmatch(e.where.c_str() + 6, scope.c_str(), 0) == 0) e.built = true;
        } else {
            for (const auto& r : rows)
                if (where_holds(e.where, r.scope, r.domain)) e.built = true;
        }
    }
    VideoTiming timing;
    timing.v_active = settings.vlines;
    receivers[0] = new LvdsReceiver("left panel", timing);
    receivers[1] = new LvdsReceiver("right panel", timing);
    receivers[0]->on_line = [](const ReceivedLine& l) { on_line(0, l); };
    receivers[1]->on_line = [](const ReceivedLine& l) { on_line(1, l); };
    for (auto& c : children) {
        bool released = false;
        for (int i : c.injections)
            released |= injections[i].when.rfind("release:", 0) == 0 || injections[i].when.rfind("event:", 0) == 0;
        if (!released) {
            uint64_t first = UINT64_MAX;
            for (int i : c.injections) first = std::min<uint64_t>(first, std::stod(injections[i].when) * kUsPs);
            child_times(c, first);
        }
        if (c.triggered) capture_from_ps = std::min(capture_from_ps, c.start_ps);
    }
    return true;
}

void settle(FaultTop* top) {
    Vhmd_top___024root___eval_settle(top->rootp);
    top->Vhmd_top::eval();
}

// Keeps a triplicated bit in disagreement with its two siblings for the hold time.
void hold_persistent(FaultTop* top, Injection& inj, uint64_t now) {
    if (now > inj.at_ps + static_cast<uint64_t>(settings.hold_us * kUsPs)) return;
    Target* t = target_of(inj);
    std::vector<Target*> s = siblings(*t);
    if (s.size() != 2) return;
    bool vote = s[0]->get(inj.element, inj.bit);
    if (t->get(inj.element, inj.bit) == vote) {
        t->set(inj.element, inj.bit, !vote);
        settle(top);
    }
}

void flip(FaultTop* top, Injection& inj, uint64_t now) {
    inj.applied = true;
    inj.at_ps = now;
    Target* t = target_of(inj);
    t->flip(inj.element, inj.bit);
    if (inj.kind == "double") t->flip(inj.element, inj.bit2);
    if (inj.kind == "persistent") {
        std::vector<Target*> s = siblings(*t);
        if (s.size() == 2) t->set(inj.element, inj.bit, !s[0]->get(inj.element, inj.bit));
        else problems.push_back("persistent upset in " + inj.target + ", which has no two sibling copies");
    }
    settle(top);
    std::printf("copy %d: %s upset at %.3f us in %s word %u bit %u", child_index, inj.kind.c_str(), now / 1e6,
                inj.target.c_str(), inj.element, inj.bit);
    if (inj.kind == "double") std::printf(" and %u", inj.bit2);
    std::printf("\n");
}

// An upset of a target positioned on reads (onread:ADDRESS[:ENABLE[:SKIP[:live]]]) lets a drawn number of
// reads below SKIP pass, then falls in the word that the reader has just addressed, before the read clock
// edge takes it. With live, reads of a word whose bits below the top one are all zero are passed over.
// On writes (onwrite:ADDRESS:-:SKIP) it falls in the word just written as the write address moves on,
// for a FIFO whose words are read once and whose unused words are never read.
void apply(FaultTop* top, Injection& inj, uint64_t now) {
    if (!inj.armed) {
        inj.armed = true;
        if (!resolve(inj)) {
            std::printf("copy %d: %s has no target\n", child_index, inj.group.c_str());
            inj.applied = false;
            inj.at_ps = UINT64_MAX;
            return;
        }
        Target* t = target_of(inj);
        bool on_write = t->position.rfind("onwrite:", 0) == 0;
        if ((on_write || t->position.rfind("onread:", 0) == 0) && t->elements > 1) {
            inj.on_write = on_write;
            inj.address = address_of(*t);
            if (!inj.address) {
                inj.at_ps = UINT64_MAX;
                return;
            }
            inj.last_address = inj.address->value(0);
            std::vector<std::string> fields;
            std::istringstream parts(t->position);
            for (std::string f; std::getline(parts, f, ':');) fields.push_back(f);
            inj.skip = fields.size() > 3 ? mix(inj.draw ^ 0x5EED) % std::stoul(fields[3]) : 0;
            inj.live_only = fields.size() > 4 && fields[4] == "live";
            // ENABLE is a variable, or NAME&!NAME for a port that reads when enabled and not writing
            if (fields.size() > 2 && fields[2] != "-") {
                std::string enable = fields[2];
                if (enable.find("&!") != std::string::npos) {
                    inj.disable = reader_of(*t, enable.substr(enable.find("&!") + 2));
                    enable.resize(enable.find("&!"));
                }
                inj.enable = reader_of(*t, enable);
            }
            // The other port has the same names with _b for _a.
            inj.shared_us = select(inj.group).shared_us;
            if (inj.shared_us > 0) {
                auto twin = [&](std::string name) {
                    size_t at = name.find("_a");
                    return at == std::string::npos ? name : name.replace(at, 2, "_b");
                };
                inj.peer_address = reader_of(*t, twin(fields[1]));
                std::string enable = fields.size() > 2 ? fields[2] : "-";
                if (enable.find("&!") != std::string::npos) {
                    inj.peer_disable = reader_of(*t, twin(enable.substr(enable.find("&!") + 2)));
                    enable.resize(enable.find("&!"));
                }
                if (enable != "-") inj.peer_enable = reader_of(*t, twin(enable));
                if (!inj.peer_address) {
                    inj.at_ps = UINT64_MAX;
                    return;
                }
            }
            inj.positioned = true;
            inj.store = t;
            return;
        }
        flip(top, inj, now);
        return;
    }
    Target* t = inj.store;
    if (inj.peer_address && (!inj.peer_enable || inj.peer_enable->value(0)) &&
        (!inj.peer_disable || !inj.peer_disable->value(0)))
        inj.peer_read_ps[inj.peer_address->value(0) % t->elements] = now;
    uint64_t address = inj.address->value(0) % t->elements;
    uint64_t word = address;
    if (inj.on_write) {
        if (address == inj.last_address) return;
        word = inj.last_address;
        inj.last_address = address;
    } else {
        // A read is a clock with the port enabled on another word than the last read, or the first
        // enabled clock after an idle one, because some readers set the address before the enable.
        bool enabled = (!inj.enable || inj.enable->value(0)) && (!inj.disable || !inj.disable->value(0));
        bool fresh = enabled && (address != inj.last_address || !inj.was_enabled);
        inj.was_enabled = enabled;
        if (!fresh) return;
        inj.last_address = address;
    }
    if (inj.live_only) {
        // a word of zeros is taken for one that holds nothing yet, such as a texel outside the source
        bool zero = true;
        for (uint32_t b = 0; b + 1 < t->bits && zero; ++b) zero = !t->get(static_cast<uint32_t>(word), b);
        if (zero) return;
    }
    if (inj.peer_address) {
        auto seen = inj.peer_read_ps.find(word);
        if (seen == inj.peer_read_ps.end() || now - seen->second > static_cast<uint64_t>(inj.shared_us * kUsPs))
            return;
    }
    if (inj.skip) {
        --inj.skip;
        return;
    }
    inj.element = static_cast<uint32_t>(word);
    inj.reached = true;
    flip(top, inj, now);
}

// An upset in blanking, or before the picture is configured, shows only on later lines, so a copy runs
// on until each panel has shown lines_after lines that started after its last upset and are not all
// black, or for at most give_up_us more.
bool seen_lines_after(const Child& c, uint64_t now) {
    static size_t counted = SIZE_MAX;
    static bool enough = false;
    if (!settings.lines_after) return true;
    if (now > copy_end(c) + static_cast<uint64_t>(settings.give_up_us * kUsPs)) return true;
    if (counted == captured.size()) return enough;
    counted = captured.size();
    uint64_t last = 0;
    for (int i : c.injections)
        if (injections[i].applied) last = std::max(last, injections[i].at_ps);
    unsigned seen[2] = {};
    for (const auto& l : captured)
        if (l.start_ps > last && std::any_of(l.pixels.begin(), l.pixels.end(), [](uint32_t p) { return p != 0; }))
            ++seen[l.eye];
    enough = std::min(seen[0], seen[1]) >= settings.lines_after;
    return enough;
}

void after_eval(FaultTop* top) {
    if (init_failed) return;
    if (!initialised) {
        initialised = true;
        initialise(top);
    }
    uint64_t now = top->contextp()->time();
    last_ps = now;
    last_pin = fault_pin(top, 0);
    if (!top->rst_n && !board_reset_low && now > 10 * kUsPs) board_resets.push_back(now);
    board_reset_low = !top->rst_n;

    // panels
    uint8_t pins[2] = {ports::panel_left(top), ports::panel_right(top)};
    for (int eye = 0; eye < 2; ++eye) {
        if (pins[eye] != panel_pins[eye]) receivers[eye]->observe(now, pins[eye]);
        panel_pins[eye] = pins[eye];
    }

    // reset releases
    for (auto& r : reset_list) {
        ResetWatch& w = r.second;
        int votes = w.chains[0]->get(0, 2) + w.chains[1]->get(0, 2) + w.chains[2]->get(0, 2);
        bool held = votes >= 2;
        if (w.held && !held) {
            for (auto& c : children) {
                if (c.triggered || c.injections.empty()) continue;
                const std::string& when = injections[c.injections.front()].when;
                if (when.rfind("release:", 0) != 0) continue;
                // release:GLOB@US is the first release of a matching reset after US
                std::string glob = when.substr(8);
                uint64_t after = 0;
                if (glob.find('@') != std::string::npos) {
                    after = static_cast<uint64_t>(std::stod(glob.substr(glob.find('@') + 1)) * kUsPs);
                    glob.resize(glob.find('@'));
                }
                if (now >= after && fnmatch(glob.c_str(), r.first.c_str(), 0) == 0) {
                    std::printf("fault: %s released at %.3f us, copy %d starts\n", r.first.c_str(), now / 1e6, c.id);
                    child_times(c, now);
                    capture_from_ps = std::min(capture_from_ps, now);
                }
            }
        }
        w.held = held;
    }

    // events of the design
    for (auto& e : events) {
        if (!e.signal) continue;
        bool level = false;
        for (uint32_t k = 0; k < e.signal->elements && !level; ++k) level = e.signal->value(k) != 0;
        bool edge = e.fall ? (e.level && !level) : (!e.level && level);
        e.level = level;
        if (!edge || child_index >= 0) continue;
        ++e.count;
        for (auto& c : children) {
            if (c.triggered || c.injections.empty()) continue;
            const std::string& when = injections[c.injections.front()].when;
            if (when.rfind("event:", 0) != 0) continue;
            // event:NAME@US is the first such event after US
            std::string name = when.substr(6, when.find('@') - 6);
            uint64_t after = when.find('@') == std::string::npos
                                 ? 0 : static_cast<uint64_t>(std::stod(when.substr(when.find('@') + 1)) * kUsPs);
            if (name == e.name && now >= after) {
                std::printf("fault: %s at %.3f us (%s.%s), copy %d starts\n", e.name.c_str(), now / 1e6,
                            e.scope.c_str(), e.var.c_str(), c.id);
                child_times(c, now);
                capture_from_ps = std::min(capture_from_ps, now);
            }
        }
    }

    sample_reports(top, now);

    // copies
    if (child_index < 0) {
        if (now >= next_fork_ps) {
            for (auto& c : children)
                if (c.triggered && !c.forked && now >= c.start_ps) {
                    fork_child(c, top);
                    if (child_index >= 0) break;
                }
            next_fork_ps = UINT64_MAX;
            for (auto& c : children)
                if (c.triggered && !c.forked) next_fork_ps = std::min(next_fork_ps, c.start_ps);
        }
        if (child_index < 0) {
            if (now >= next_reap_ps) {
                reap(false);
                next_reap_ps = now + 10 * kUsPs;
                // The fault-free run stops once every copy has ended, because nothing later is compared.
                bool all_done = true;
                uint64_t planned = 0;
                for (auto& x : children) {
                    all_done = all_done && x.finished;
                    planned = std::max(planned, x.triggered ? x.end_ps : UINT64_MAX);
                }
                // a copy may wait give_up_us for its read, then as long again for lit lines
                uint64_t give_up = planned == UINT64_MAX
                                       ? UINT64_MAX : planned + static_cast<uint64_t>(2 * settings.give_up_us * kUsPs);
                if ((all_done && now > copies_end_ps + 50 * kUsPs) || now > give_up) {
                    std::printf("fault: every copy has ended, the fault-free run stops at %.3f us\n", now / 1e6);
                    top->contextp()->gotFinish(true);
                }
            }
            return;
        }
    }

    Child& c = children[child_index];
    for (int i : c.injections) {
        Injection& inj = injections[i];
        if (!inj.applied && inj.at_ps != UINT64_MAX && now >= inj.at_ps) apply(top, inj, now);
        if (inj.applied && inj.kind == "persistent") hold_persistent(top, inj, now);
    }
    for (int i : c.injections) {
        const Injection& inj = injections[i];
        if (!inj.applied && inj.at_ps != UINT64_MAX && now > inj.at_ps + settings.give_up_us * kUsPs) {
            std::printf("copy %d: %s upset found no read within %.0f us (%s)\n", child_index, inj.group.c_str(),
                        settings.give_up_us, inj.target.empty() ? "no target" : inj.target.c_str());
            injections[i].at_ps = UINT64_MAX;
        }
    }
    if (now >= copy_end(c) && seen_lines_after(c, now)) {
        write_results(now, fault_pin(top, 0), false);
        std::fflush(stdout);
        _exit(0);
    }
}

// The harness finished inside a copy's window. What was seen so far is judged and the cut reported.
// The copy leaves before the harness tears down its context, whose thread pool was not forked.
void model_end() {
    if (child_index < 0) return;
    write_results(last_ps, last_pin, true);
    std::fflush(stdout);
    _exit(0);
}

// CAMPAIGN FILES
// The survey table of the build: targets with their class, required coverage, events and instances.
bool load_table(const std::string& path) {
    std::ifstream in(path);
    if (!in) return false;
    std::string line;
    unsigned number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.find('#') != std::string::npos) line.resize(line.find('#'));
        std::istringstream words(line);
        std::string first;
        if (!(words >> first)) continue;
        if (first == "expect") {
            Expect e;
            words >> e.groups >> e.where;
            std::getline(words, e.label);
            e.label.erase(0, e.label.find_first_not_of(' '));
            expects.push_back(e);
        } else if (first == "event") {
            EventSource e;
            std::string edge;
            words >> e.name >> e.scope >> e.var >> edge;
            e.fall = edge == "fall";
            events.push_back(e);
        } else if (first == "instance") {
            std::string scope;
            words >> scope;
            instance_scopes.insert(scope);
        } else {
            Row r;
            r.scope = first;
            if (!(words >> r.name >> r.module >> r.kind >> r.domain >> r.unit >> r.cls >> r.group >> r.position)) {
                std::printf("%s:%u: unparsed line\n", path.c_str(), number);
                return false;
            }
            rows.push_back(r);
        }
    }
    return !rows.empty();
}

bool load_campaign(const std::string& path) {
    std::ifstream in(path);
    if (!in) return false;
    std::string line;
    std::map<int, int> child_of;
    while (std::getline(in, line)) {
        if (line.find('#') != std::string::npos) line.resize(line.find('#'));
        std::istringstream words(line);
        std::string key;
        if (!(words >> key)) continue;
        if (key == "case") words >> settings.case_dir;
        else if (key == "frames") words >> settings.frames;
        else if (key == "window_us") words >> settings.window_us;
        else if (key == "give_up_us") words >> settings.give_up_us;
        else if (key == "hold_us") words >> settings.hold_us;
        else if (key == "lines_after") words >> settings.lines_after;
        else if (key == "inject") {
            Injection inj;
            if (!(words >> inj.child >> inj.when >> inj.group >> inj.kind >> inj.draw)) return false;
            double window = 0;
            if (words >> window) inj.window_us = window;
            if (!child_of.count(inj.child)) {
                child_of[inj.child] = static_cast<int>(children.size());
                Child c;
                c.id = static_cast<int>(children.size());
                c.listed = inj.child;
                children.push_back(c);
            }
            inj.child = child_of.at(inj.child);
            children[inj.child].injections.push_back(static_cast<int>(injections.size()));
            injections.push_back(inj);
        } else {
            return false;
        }
    }
    return !injections.empty();
}

// COMPARISON

struct CopyResult {
    std::vector<Line> lines;
    std::vector<Report> reports;
    int pin = -1;
    uint64_t rx_errors[2] = {};
    uint64_t end_ps = 0;
    bool cut = false;  // the harness ended before the copy's window
};

bool read_child(int id, CopyResult& out) {
    std::string path = settings.out_dir + "/child_" + std::to_string(id) + ".bin";
    std::FILE* f = std::fopen(path.c_str(), "rb");
    if (!f) return false;
    bool ok = true;
    auto get = [&](void* p, size_t n) { ok = ok && std::fread(p, 1, n, f) == n; };
    auto get64 = [&]() {
        uint64_t v = 0;
        get(&v, 8);
        return v;
    };
    auto gets = [&]() {
        std::string s(get64(), '\0');
        if (ok && !s.empty()) get(&s[0], s.size());
        return s;
    };
    if (get64() != 0x4641554C54303032ull) ok = false;
    Child& c = children[id];
    uint64_t n = get64();
    if (n != c.injections.size()) ok = false;
    for (uint64_t i = 0; ok && i < n; ++i) {
        Injection& inj = injections[c.injections[i]];
        inj.applied = get64();
        inj.at_ps = get64();
        inj.target = gets();
        inj.element = get64();
        inj.bit = get64();
        inj.bit2 = get64();
        uint64_t flags = get64();
        inj.reached = flags & 1;
        inj.positioned = flags & 2;
    }
    out.pin = static_cast<int>(get64()) - 1;
    out.rx_errors[0] = get64();
    out.rx_errors[1] = get64();
    out.end_ps = get64();
    out.cut = get64();
    n = get64();
    for (uint64_t i = 0; ok && i < n; ++i) {
        Report r;
        r.t_ps = get64();
        r.corrected = static_cast<uint32_t>(get64());
        r.uncorrectable = static_cast<uint32_t>(get64());
        r.underrun = static_cast<uint32_t>(get64());
        r.split = static_cast<uint32_t>(get64());
        r.panel_errors = static_cast<uint32_t>(get64());
        r.pin = static_cast<int>(get64()) - 1;
        out.reports.push_back(r);
    }
    n = get64();
    for (uint64_t i = 0; ok && i < n && i < 1000000; ++i) {
        Line l;
        l.eye = static_cast<uint8_t>(get64());
        l.frame = get64();
        l.line = static_cast<unsigned>(get64());
        l.start_ps = get64();
        l.end_ps = get64();
        l.pixels.resize(get64());
        get(l.pixels.data(), l.pixels.size() * 4);
        out.lines.push_back(std::move(l));
    }
    std::fclose(f);
    return ok;
}

struct ClassTotals {
    unsigned injections = 0, applied = 0, masked = 0, detected = 0, reached = 0, positioned = 0, lines = 0,
             failed = 0, unjudged = 0;
    uint64_t pixels = 0;
    void add(const ClassTotals& o) {
        injections += o.injections;
        applied += o.applied;
        masked += o.masked;
        detected += o.detected;
        reached += o.reached;
        positioned += o.positioned;
        lines += o.lines;
        failed += o.failed;
        unjudged += o.unjudged;
        pixels += o.pixels;
    }
};

// One injection's counts, added to its class and to its unit when the judgement ends.
struct Tally {
    ClassTotals t;
    ClassTotals* by_class;
    ClassTotals* by_unit;
    ~Tally() {
        by_class->add(t);
        by_unit->add(t);
    }
};

// Class, unit and group of an injection: those of the variable it hit, or of its selection.
struct Place {
    std::string cls, unit, group;
};

Place place_of(const Injection& inj) {
    Target* t = inj.applied ? target_of(inj) : nullptr;
    if (t) return {t->cls, t->unit, t->group};
    Selection& sel = select(inj.group);
    size_t slash = inj.group.find('/');
    return {sel.cls, slash == std::string::npos ? "(none)" : "(" + inj.group.substr(slash + 1) + ")",
            inj.group.substr(0, slash)};
}

// Pass rules. A single upset of a masked class changes no pixel. A refused host word may change
// pixels only when it is reported. A dropped frame, or a texel spoiled on its way to the SDRAM,
// lasts for one stored frame of its layer. Unprotected and released state keeps to its line.
enum class Rule { masked, refused, frame, line };

Rule rule_of(const std::string& cls, const std::string& group) {
    static const std::set<std::string> frame = {"parity.line_message", "parity.tile_address",
                                                "unprotected.line_check", "unprotected.tiler_read",
                                                "unprotected.capture_shift"};
    if (frame.count(group)) return Rule::frame;
    if (group == "parity.host_word") return Rule::refused;
    if (cls == "tmr" || cls == "secded" || cls == "parity" || cls == "duplicated") return Rule::masked;
    return Rule::line;
}

void count_expected(const Injection& inj, bool failed) {
    Target* t = inj.applied ? target_of(inj) : nullptr;
    if (!t) return;
    for (auto& e : expects)
        if (fnmatch(e.groups.c_str(), t->group.c_str(), 0) == 0 && where_holds(e.where, t->scope, t->domain)) {
            e.injections++;
            if (failed) e.failed++;
        }
}

int report(int harness_status, double wall_s) {
    while (running()) reap(true);
    std::map<std::pair<std::string, std::string>, ClassTotals> unit_totals;

    std::map<std::tuple<int, uint64_t, unsigned>, const Line*> by_key;
    for (const auto& l : golden) by_key[{l.eye, l.frame, l.line}] = &l;

    std::map<std::string, ClassTotals> totals;
    std::vector<std::string> failures;
    char text[600];

    std::printf("\nINJECTIONS\n");
    for (auto& c : children) {
        CopyResult result;
        bool loaded = c.forked && c.status == 0 && read_child(c.id, result);
        if (!loaded) {
            std::snprintf(text, sizeof text, "copy %d did not complete (%s, status %d)", c.id,
                          !c.triggered ? "its trigger never came" : !c.forked ? "never forked" : "crash or time-out",
                          c.status);
            failures.push_back(text);
            misses[c.listed].insert("not complete");
            for (int i : c.injections) {
                Place where = place_of(injections[i]);
                for (ClassTotals* tot : {&totals[where.cls], &unit_totals[{where.cls, where.unit}]}) {
                    tot->injections++;
                    tot->failed++;
                }
            }
            continue;
        }
        if (result.cut) {
            std::snprintf(text, sizeof text, "copy %d: the harness finished at %.3f us, inside the copy's window",
                          c.id, result.end_ps / 1e6);
            failures.push_back(text);
            misses[c.listed].insert("cut");
        }
        if (last_ps < result.end_ps) {
            std::snprintf(text, sizeof text, "the fault-free run ended at %.3f us, before copy %d ended at %.3f us",
                          last_ps / 1e6, c.id, result.end_ps / 1e6);
            failures.push_back(text);
            misses[c.listed].insert("cut");
        }

        // lines that differ, each given to the last upset applied before the line ended
        std::vector<size_t> order;
        for (size_t i = 0; i < c.injections.size(); ++i) order.push_back(i);
        std::sort(order.begin(), order.end(), [&](size_t x, size_t y) {
            return injections[c.injections[x]].at_ps < injections[c.injections[y]].at_ps;
        });
        auto owner = [&](uint64_t end_ps) {
            int k = -1;
            for (size_t i : order)
                if (injections[c.injections[i]].applied && injections[c.injections[i]].at_ps < end_ps)
                    k = static_cast<int>(i);
            return k;
        };
        std::vector<std::vector<const Line*>> diff_lines(c.injections.size());
        std::vector<uint64_t> diff_pixels(c.injections.size(), 0);
        std::set<std::tuple<int, uint64_t, unsigned>> seen;
        uint64_t unowned = 0;
        for (const auto& l : result.lines) {
            if (l.end_ps > result.end_ps) continue;
            seen.insert({l.eye, l.frame, l.line});
            auto it = by_key.find({l.eye, l.frame, l.line});
            uint64_t bad = 0;
            if (it == by_key.end()) {
                bad = std::max<size_t>(1, l.pixels.size());
            } else {
                const Line& g = *it->second;
                if (g.start_ps != l.start_ps || g.pixels.size() != l.pixels.size())
                    bad = std::max<size_t>(1, l.pixels.size());
                else
                    for (size_t x = 0; x < l.pixels.size(); ++x) bad += l.pixels[x] != g.pixels[x];
            }
            if (!bad) continue;
            int k = owner(l.end_ps);
            if (k < 0) {
                unowned += bad;
                continue;
            }
            diff_lines[k].push_back(&l);
            diff_pixels[k] += bad;
        }
        for (const auto& g : golden) {
            if (g.start_ps < c.start_ps || g.end_ps > result.end_ps) continue;
            if (seen.count({g.eye, g.frame, g.line})) continue;
            int k = owner(g.end_ps);
            if (k < 0) continue;
            diff_lines[k].push_back(&g);
            diff_pixels[k] += std::max<size_t>(1, g.pixels.size());
        }
        if (unowned) {
            std::snprintf(text, sizeof text, "copy %d: %llu pixels differ before its first upset", c.id,
                          (unsigned long long)unowned);
            failures.push_back(text);
            misses[c.listed].insert("differs before its upset");
        }

        // Left and right lines of one frame and line start within one pixel clock, as in the fault-free run.
        std::vector<unsigned> apart(c.injections.size(), 0);
        {
            std::map<std::pair<uint64_t, unsigned>, const Line*> left;
            std::map<std::pair<uint64_t, unsigned>, const Line*> right;
            for (const auto& l : result.lines)
                if (l.end_ps <= result.end_ps) (l.eye ? right : left)[{l.frame, l.line}] = &l;
            auto check_pair = [&](const Line* a, const Line* b) {
                const Line* l = a ? a : b;
                bool bad = !a || !b;
                if (a && b) {
                    uint64_t gap = a->start_ps > b->start_ps ? a->start_ps - b->start_ps : b->start_ps - a->start_ps;
                    bad = gap > kPixelPsFault;
                }
                if (!bad) return;
                int k = owner(l->end_ps);
                if (k >= 0) apart[k]++;
            };
            uint64_t last_common = 0;
            for (const auto& x : left)
                if (right.count(x.first)) last_common = std::max(last_common, x.second->end_ps);
            for (const auto& x : left) {
                auto it = right.find(x.first);
                if (it == right.end() && x.second->end_ps > last_common) continue;  // partner after the copy ended
                check_pair(x.second, it == right.end() ? nullptr : it->second);
            }
            for (const auto& x : right)
                if (!left.count(x.first) && x.second->end_ps <= last_common) check_pair(nullptr, x.second);
        }

        // Once a copy shows a difference, its later upsets act on a changed run and are not judged.
        uint64_t diverged_ps = UINT64_MAX;
        int diverged_by = -1;
        for (size_t k = 0; k < c.injections.size(); ++k)
            for (const Line* l : diff_lines[k])
                if (l->end_ps < diverged_ps) {
                    diverged_ps = l->end_ps;
                    diverged_by = static_cast<int>(k);
                }
        if (diverged_by >= 0)
            for (size_t k = 0; k < c.injections.size(); ++k) {
                if (static_cast<int>(k) == diverged_by) continue;
                if (injections[c.injections[k]].at_ps <= injections[c.injections[diverged_by]].at_ps) continue;
                for (const Line* l : diff_lines[k]) diff_lines[diverged_by].push_back(l);
                diff_pixels[diverged_by] += diff_pixels[k];
                diff_lines[k].clear();
                diff_pixels[k] = 0;
            }

        // A scrubber counts an error once a pass, up to a pass after the upset, so its count can fall in
        // the window of a later upset of the copy. A window that shows two corrected events passes when
        // the copy as a whole counted no more than one for each of its protected single upsets.
        long copy_corrected = 0;
        unsigned copy_singles = 0;
        bool copy_reset = false;
        {
            uint64_t first = UINT64_MAX;
            for (int i : c.injections) {
                const Injection& x = injections[i];
                if (!x.applied) continue;
                first = std::min(first, x.at_ps);
                Place p = place_of(x);
                if (x.kind == "single" && rule_of(p.cls, p.group) == Rule::masked) copy_singles++;
            }
            for (uint64_t r : board_resets)
                if (r > first && r < result.end_ps) copy_reset = true;
            if (first != UINT64_MAX) {
                Report a = report_at(result.reports, first), b = report_at(result.reports, result.end_ps);
                Report ga = report_at(reports, first), gb = report_at(reports, result.end_ps);
                copy_corrected = (static_cast<long>(b.corrected) - static_cast<long>(a.corrected)) -
                                 (static_cast<long>(gb.corrected) - static_cast<long>(ga.corrected));
            }
        }
        bool late_counts = !copy_reset && copy_singles > 1 && copy_corrected <= static_cast<long>(copy_singles);

        for (size_t n = 0; n < order.size(); ++n) {
            size_t k = order[n];
            Injection& inj = injections[c.injections[k]];
            Place where = place_of(inj);
            const std::string& cls = where.cls;
            Tally tally{{}, &totals[cls], &unit_totals[{cls, where.unit}]};
            ClassTotals& tot = tally.t;
            tot.injections++;
            if (inj.applied && diverged_by >= 0 && static_cast<int>(k) != diverged_by &&
                inj.at_ps > injections[c.injections[diverged_by]].at_ps) {
                tot.unjudged++;
                std::snprintf(text, sizeof text, "skip %-12s %-10s %-24s t %9.3f us  %s[%u] bit %u  not judged, the "
                              "copy already differs from the fault-free run", cls.c_str(), inj.kind.c_str(),
                              inj.group.c_str(), inj.at_ps / 1e6, inj.target.c_str(), inj.element, inj.bit);
                std::printf("%s\n", text);
                continue;
            }
            if (!inj.applied) {
                tot.failed++;
                std::snprintf(text, sizeof text, "FAIL %-12s %-10s %-24s copy %d: not applied (%s)", cls.c_str(),
                              inj.kind.c_str(), inj.group.c_str(), c.id,
                              select(inj.group).total_bits ? "its reader did not move" : "no target in this build");
                std::printf("%s\n", text);
                failures.push_back(text);
                misses[c.listed].insert("not applied");
                continue;
            }
            tot.applied++;

            // reports from the upset to the next upset of the copy, against the fault-free run
            uint64_t from = inj.at_ps, to = result.end_ps;
            for (size_t m = n + 1; m < order.size(); ++m)
                if (injections[c.injections[order[m]]].applied) {
                    to = injections[c.injections[order[m]]].at_ps;
                    break;
                }
            for (uint64_t r : board_resets)
                if (r > from && r < to) to = r;
            Report c0 = report_at(result.reports, from), c1 = report_at(result.reports, to);
            Report g0 = report_at(reports, from), g1 = report_at(reports, to);
            auto moved = [](uint32_t c_from, uint32_t c_to, uint32_t g_from, uint32_t g_to) {
                return (static_cast<long>(c_to) - static_cast<long>(c_from)) -
                       (static_cast<long>(g_to) - static_cast<long>(g_from));
            };
            long corrected = moved(c0.corrected, c1.corrected, g0.corrected, g1.corrected);
            long uncorrectable = moved(c0.uncorrectable, c1.uncorrectable, g0.uncorrectable, g1.uncorrectable);
            bool pin_rose = c1.pin == 1 && c0.pin != 1 && g1.pin != 1;
            bool reported = uncorrectable > 0 || pin_rose;
            bool detected = corrected > 0 || reported;
            if (detected) tot.detected++;
            if (inj.reached) tot.reached++;
            if (inj.positioned) tot.positioned++;

            std::set<unsigned> line_numbers;
            uint64_t last_end = 0;
            for (const Line* l : diff_lines[k]) {
                line_numbers.insert(l->line);
                last_end = std::max(last_end, l->end_ps);
            }
            bool differs = diff_pixels[k] > 0;
            if (!differs) tot.masked++;
            tot.pixels += diff_pixels[k];
            tot.lines += static_cast<unsigned>(diff_lines[k].size());

            std::string verdict = "pass", why;
            std::set<std::string>& checks = misses[c.listed];
            Rule rule = rule_of(cls, where.group);
            bool masked_class = rule == Rule::masked;
            if (inj.kind == "single" && masked_class && differs) {
                verdict = "FAIL";
                why = "a pixel changed";
                checks.insert("pixel changed");
            } else if (inj.kind == "single" && rule == Rule::refused && differs && !reported) {
                verdict = "FAIL";
                why = "a pixel changed and the refused word was not reported";
                checks.insert("pixel changed");
            } else if (inj.kind == "single" && rule == Rule::frame) {
                // the layer may show its previous stored frame, which the copy's window cannot bound
            } else if (inj.kind == "single" && rule == Rule::line && differs) {
                double lines_after = (last_end - inj.at_ps) / (kLineUs * kUsPs);
                if (line_numbers.size() > 1 || lines_after > 6) {
                    verdict = "FAIL";
                    std::snprintf(text, sizeof text, "%zu lines spoilt, the last ending %.1f lines after the upset",
                                  line_numbers.size(), lines_after);
                    why = text;
                    checks.insert("lines spoilt");
                }
            } else if ((inj.kind == "double" || inj.kind == "persistent") && !reported) {
                verdict = "FAIL";
                why = corrected_count ? "not reported on the fault pin or in FAULT_COUNT bits 31-16"
                                      : "not reported, and this top has no FAULT_COUNT source";
                checks.insert("not reported");
            }
            // A held copy is reported within the time of the interface, counted from the start of the hold.
            if (inj.kind == "persistent" && reported) {
                uint64_t first = UINT64_MAX;
                for (const auto& r : result.reports)
                    if (r.t_ps > from && r.t_ps <= to &&
                        (r.uncorrectable > c0.uncorrectable || (r.pin == 1 && c0.pin != 1))) {
                        first = r.t_ps;
                        break;
                    }
                double after_us = first == UINT64_MAX ? 1e9 : (first - from) / 1e6;
                if (after_us > kPersistentReportUs) {
                    verdict = "FAIL";
                    std::snprintf(text, sizeof text, "%sreported %.3f us after the hold began, later than %.1f us",
                                  why.empty() ? "" : ", ", after_us, kPersistentReportUs);
                    why += text;
                    checks.insert("reported late");
                }
            }
            // A TMR register or count compares its copies, so a single upset there is one corrected event.
            // Synchronizer and reset chains report only a disagreement that lasts, and are left out, as is
            // a top without FAULT_COUNT (the stand-in).
            if (corrected_count && inj.kind == "single" && cls == "tmr" && where.group != "tmr.crossing" &&
                where.group != "tmr.reset" && corrected < 1 && uncorrectable == 0) {
                verdict = "FAIL";
                std::snprintf(text, sizeof text, "%sFAULT_COUNT bits 15-0 moved by %+ld, not by one", why.empty() ? "" : ", ",
                              corrected);
                why += text;
                checks.insert("not counted");
            }
            // A double error may spoil its word, but no unit waits on it, so the copy's last lines are all
            // complete. A unit left waiting shows as an underrun on every line to the end of the copy.
            if (inj.kind == "double" && to > from + static_cast<uint64_t>(2 * kHangLines * kLineUs * kUsPs)) {
                uint64_t tail = to - static_cast<uint64_t>(kHangLines * kLineUs * kUsPs);
                Report ct = report_at(result.reports, tail), gt = report_at(reports, tail);
                long late_underruns = moved(ct.underrun, c1.underrun, gt.underrun, g1.underrun);
                if (late_underruns > 0) {
                    verdict = "FAIL";
                    std::snprintf(text, sizeof text, "%s%+ld underruns in the last %.0f lines of the copy",
                                  why.empty() ? "" : ", ", late_underruns, kHangLines);
                    why += text;
                    checks.insert("unit waits");
                }
            }
            // A protected single upset may add one corrected event and nothing else.
            long underrun = moved(c0.underrun, c1.underrun, g0.underrun, g1.underrun);
            long split = moved(c0.split, c1.split, g0.split, g1.split);
            long panel = moved(c0.panel_errors, c1.panel_errors, g0.panel_errors, g1.panel_errors);
            if (panel != 0) {
                std::snprintf(text, sizeof text, ", %+ld panel format errors", panel);
                why += why.empty() ? text + 2 : text;
                if (rule != Rule::line) {
                    verdict = "FAIL";
                    checks.insert("panel format");
                }
            }
            if (apart[k]) {
                verdict = "FAIL";
                std::snprintf(text, sizeof text, "%s%u line pairs of the panels more than one pixel clock apart",
                              why.empty() ? "" : ", ", apart[k]);
                why += text;
                checks.insert("panels apart");
            }
            // An unprotected upset or a released entry may spoil the line in flight, so one underrun at most.
            if (inj.kind == "single" && ((masked_class && (uncorrectable != 0 || corrected < 0 ||
                                                           (corrected > 1 && !late_counts) ||
                                                           underrun != 0 || split != 0)) ||
                                         (!masked_class && underrun > 1))) {
                verdict = "FAIL";
                checks.insert("counters moved");
                std::snprintf(text, sizeof text, "%scounters moved against the fault-free run (FAULT_COUNT %+ld "
                              "corrected, %+ld uncorrectable, UNDERRUN %+ld, SPLIT_COUNT %+ld)",
                              why.empty() ? "" : ", ", corrected, uncorrectable, underrun, split);
                why += text;
            }
            if (verdict == "FAIL") tot.failed++;
            count_expected(inj, verdict == "FAIL");
            std::string bits = std::to_string(inj.bit);
            if (inj.kind == "double") bits += "," + std::to_string(inj.bit2);
            std::snprintf(text, sizeof text,
                          "%s %-12s %-10s %-24s t %9.3f us  %s[%u] bit %s  %s%s  lines %zu pixels %llu%s%s",
                          verdict.c_str(), cls.c_str(), inj.kind.c_str(), where.group.c_str(), inj.at_ps / 1e6,
                          inj.target.c_str(), inj.element, bits.c_str(), detected ? "detected" : "silent",
                          inj.reached ? ", read" : "", diff_lines[k].size(), (unsigned long long)diff_pixels[k],
                          why.empty() ? "" : ": ", why.c_str());
            std::printf("%s\n", text);
            if (verdict == "FAIL") failures.push_back(text);
            else if (checks.empty()) misses.erase(c.listed);
        }
        if (result.rx_errors[0] + result.rx_errors[1] > receivers[0]->errors() + receivers[1]->errors())
            std::printf("     copy %d: %llu panel receiver errors against %u in the fault-free run\n", c.id,
                        (unsigned long long)(result.rx_errors[0] + result.rx_errors[1]),
                        receivers[0]->errors() + receivers[1]->errors());
    }

    // SUMMARY
    std::printf("\nCLASSES\n%-12s %10s %8s %8s %8s %8s %12s %8s %8s\n", "class", "injections", "masked",
                "detected", "read", "lines", "pixels", "failed", "unjudged");
    for (const auto& t : totals) {
        std::string read = t.second.positioned
                               ? std::to_string(t.second.reached) + "/" + std::to_string(t.second.positioned)
                               : "-";
        std::printf("%-12s %10u %8u %8u %8s %8u %12llu %8u %8u\n", t.first.c_str(), t.second.injections,
                    t.second.masked, t.second.detected, read.c_str(), t.second.lines,
                    (unsigned long long)t.second.pixels, t.second.failed, t.second.unjudged);
    }

    std::printf("\nUNITS\n%-12s %-44s %10s %8s %8s %8s %8s\n", "class", "unit", "injections", "masked", "detected",
                "lines", "failed");
    for (const auto& t : unit_totals)
        std::printf("%-12s %-44s %10u %8u %8u %8u %8u\n", t.first.first.c_str(), t.first.second.c_str(),
                    t.second.injections, t.second.masked, t.second.detected, t.second.lines, t.second.failed);

    // targets per group, from the survey of this build
    std::printf("\nTARGETS\n");
    std::map<std::string, std::pair<unsigned, uint64_t>> per_group;
    std::map<std::string, std::string> group_class;
    for (const auto& r : rows) {
        auto& g = per_group[r.group];
        group_class[r.group] = r.cls;
        if (r.target) {
            g.first++;
            g.second += static_cast<uint64_t>(r.target->elements) * r.target->bits;
        }
    }
    for (const auto& g : per_group)
        std::printf("%-30s %-12s %5u variables %10llu bits%s\n", g.first.c_str(), group_class[g.first].c_str(),
                    g.second.first, (unsigned long long)g.second.second,
                    g.first.rfind("none.", 0) == 0 ? "  not injected" : "");
    std::set<const Target*> watched;
    for (const auto& e : events) watched.insert(e.signal);
    unsigned unclaimed = 0;
    for (const auto& t : targets)
        if (!t.surveyed && t.var->isPublicRW() && !watched.count(&t) && unclaimed++ < 20)
            std::printf("public variable outside the survey %s (%u x %u bits)\n", t.path().c_str(), t.elements,
                        t.bits);
    if (!corrected_count) std::printf("no FAULT_COUNT source found (a .host scope with corrected_count)\n");

    // required coverage: targets in the build and injections in this list
    std::printf("\nCOVERAGE\n%-26s %-38s %8s %10s %7s  %s\n", "groups", "where", "targets", "injections", "failed",
                "result");
    for (const auto& e : expects) {
        std::string result = !e.built ? "not built" : !e.targets ? "no target" : !e.injections ? "not injected" : "ok";
        std::printf("%-26s %-38s %8zu %10u %7u  %s (%s)\n", e.groups.c_str(), e.where.c_str(), e.targets,
                    e.injections, e.failed, result.c_str(), e.label.c_str());
        if (result != "ok" && settings.only.empty()) {
            failures.push_back("coverage " + e.label + " (" + e.groups + " " + e.where + "): " + result);
            misses[-1].insert("coverage " + e.label + ": " + result);
        }
    }
    for (const auto& e : events)
        std::printf("event %-8s %s.%s: %llu in the fault-free run%s\n", e.name.c_str(), e.scope.c_str(),
                    e.var.c_str(), (unsigned long long)e.count, e.signal ? "" : " (not public in this build)");
    for (const auto& inj : injections)
        if (inj.when.rfind("event:", 0) == 0) {
            std::string name = inj.when.substr(6, inj.when.find('@') - 6);
            bool known = false;
            for (const auto& e : events) known |= e.name == name && e.signal;
            if (!known) problems.push_back("event " + name + " has no signal in this build");
        }

    uint64_t lit = 0, compared = 0;
    for (const auto& l : golden) {
        ++compared;
        for (uint32_t p : l.pixels) lit += p != 0;
    }
    std::printf("fault-free run: %llu lines captured from the first copy on, %llu pixels not black, panel words "
                "%llu and %llu, %u and %u receiver errors; its own checks %s (they are judged by make sim, not "
                "here)\n",
                (unsigned long long)compared, (unsigned long long)lit, (unsigned long long)receivers[0]->words(),
                (unsigned long long)receivers[1]->words(), receivers[0]->errors(), receivers[1]->errors(),
                harness_status ? "failed" : "passed");
    if (!lit) {
        failures.push_back("the fault-free panels are black in every copy's window, so no upset can show");
        misses[-1].insert("black panels");
    }
    for (const auto& p : problems) {
        failures.push_back(p);
        misses[-1].insert("machinery: " + p);
    }
    std::printf("\nMISSES\n");
    for (const auto& m : misses) {
        std::string names;
        for (const auto& n : m.second) names += (names.empty() ? "" : "; ") + n;
        if (m.first < 0) std::printf("campaign: %s\n", names.c_str());
        else std::printf("copy %d: %s\n", m.first, names.c_str());
    }
    for (const auto& f : failures) std::printf("%s%s\n", f.rfind("FAIL ", 0) == 0 ? "" : "FAIL ", f.c_str());
    unsigned total = 0;
    for (const auto& t : totals) total += t.second.injections;
    std::printf("%u injections in %zu copies, %.1f s; %zu failures\n", total, children.size(), wall_s,
                failures.size());
    return failures.empty() ? 0 : 1;
}

}  // namespace fault

int main(int argc, char** argv) {
    auto start = std::chrono::steady_clock::now();
    std::string campaign, targets_path;
    std::vector<std::string> extra;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        if (a == "--campaign" && i + 1 < argc) campaign = argv[++i];
        else if (a == "--targets" && i + 1 < argc) targets_path = argv[++i];
        else if (a == "--out" && i + 1 < argc) fault::settings.out_dir = argv[++i];
        else if (a == "--jobs" && i + 1 < argc) fault::settings.jobs = std::max(1, std::atoi(argv[++i]));
        else if (a == "--only" && i + 1 < argc) fault::settings.only = argv[++i];
        else if (a == "--timeout" && i + 1 < argc) fault::settings.timeout_s = std::atof(argv[++i]);
        else extra.push_back(a);
    }
    if (campaign.empty() || fault::settings.out_dir.empty() || targets_path.empty()) {
        std::printf("usage: fault --campaign FILE --targets SURVEY --out DIR [--jobs N] [--only GLOB]\n");
        return 2;
    }
    if (!fault::load_table(targets_path)) {
        std::printf("FAIL cannot read the survey table %s\n", targets_path.c_str());
        return 1;
    }
    if (!fault::load_campaign(campaign)) {
        std::printf("FAIL cannot read the campaign %s\n", campaign.c_str());
        return 1;
    }
    mkdir(fault::settings.out_dir.c_str(), 0755);
    // results of an earlier run in the same folder would be taken for this run's
    for (size_t c = 0; c < fault::children.size(); ++c)
        for (const char* suffix : {".bin", ".end", ".log"})
            std::remove((fault::settings.out_dir + "/child_" + std::to_string(c) + suffix).c_str());
    CaseSettings case_settings;
    if (!case_settings.load(fault::settings.case_dir + "/case.txt")) {
        std::printf("FAIL cannot read %s/case.txt\n", fault::settings.case_dir.c_str());
        return 1;
    }
    fault::settings.vlines = static_cast<unsigned>(case_settings.number("vlines", 32));

    std::vector<std::string> args = {argv[0], "--case", fault::settings.case_dir, "--out", fault::settings.out_dir};
    if (fault::settings.frames) {
        args.push_back("--frames");
        args.push_back(std::to_string(fault::settings.frames));
    }
    for (const auto& e : extra) args.push_back(e);
    std::vector<char*> argp;
    for (auto& a : args) argp.push_back(&a[0]);
    argp.push_back(nullptr);

    std::printf("fault campaign %s: %zu upsets in %zu copies, case %s\n", campaign.c_str(),
                fault::injections.size(), fault::children.size(), fault::settings.case_dir.c_str());
    int status = harness_main(static_cast<int>(argp.size()) - 1, argp.data());
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return fault::report(status, wall);
}
