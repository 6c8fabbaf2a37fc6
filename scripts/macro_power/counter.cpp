// Access and pin-toggle counter of the SRAM macros under Verilator
#include "Vbench.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

[[noreturn]] static void fail(const std::string& message) {
    fprintf(stderr, "MACRO POWER ERROR: %s\n", message.c_str());
    fflush(stdout);
    exit(3);
}

// Pins of the probe's vector, A_CLK in bit 0
enum Bit { CLK, MEN, WEN, REN, DLY, BIST_CLK, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, SINGLES };

struct Group {
    std::string name;
    unsigned first, width, enable;
};

static const char* const PIN_NAMES[SINGLES] = {"A_CLK", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_CLK",
                                                "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};
static const char* const STATES[8] = {"000", "001", "010", "011", "100", "101", "110", "111"};

struct Macro {
    std::string scope;
    unsigned dataWidth = 0, addrWidth = 0, bits = 0;
    const uint32_t* pins = nullptr;
    const uint64_t* modelClock[8];
    const uint64_t* modelBist[8];
    std::vector<Group> groups;
    std::vector<int> groupOf;
    std::vector<uint32_t> previous;
    std::vector<uint64_t> counts;
    uint64_t highTicks[SINGLES] = {}, since[SINGLES] = {};

    // Layout of counts
    static constexpr size_t STEP_CLOCK = 0, STEP_BIST = 8, BIST_SELECTED = 16, IGNORED = 17, GROUPS = 18;

    bool bit(const std::vector<uint32_t>& words, unsigned index) const { return words[index / 32] >> (index % 32) & 1; }

    std::vector<uint64_t> snapshot(uint64_t time) const {
        std::vector<uint64_t> all;
        for (int state = 0; state < 8; state++) all.push_back(*modelClock[state]);
        for (int state = 0; state < 8; state++) all.push_back(*modelBist[state]);
        all.insert(all.end(), counts.begin(), counts.end());
        for (unsigned pin = 0; pin < SINGLES; pin++) all.push_back(highTicks[pin] + (bit(previous, pin) ? time - since[pin] : 0));
        return all;
    }
};

static const VerilatedVar* findVar(const VerilatedScope* scope, const std::string& name) {
    const auto found = scope->varsp()->find(name.c_str());
    if (found == scope->varsp()->end()) fail("the probe in " + std::string(scope->name()) + " has no " + name);
    return &found->second;
}

static uint32_t readUnsigned(const VerilatedScope* scope, const std::string& name) {
    const VerilatedVar* var = findVar(scope, name);
    if (var->entSize() != 4 || var->udims()) fail(name + " of " + scope->name() + " is no 32-bit word");
    return *static_cast<const uint32_t*>(var->datap());
}

static void bindMacro(Macro& macro, const VerilatedScope* scope) {
    macro.scope = scope->name();
    macro.dataWidth = readUnsigned(scope, "data_width");
    macro.addrWidth = readUnsigned(scope, "addr_width");
    if (!macro.dataWidth || !macro.addrWidth) fail("the probe in " + macro.scope + " has no widths yet");
    macro.bits = SINGLES + 2 * macro.addrWidth + 4 * macro.dataWidth;
    const VerilatedVar* pins = findVar(scope, "pins");
    if (pins->udims() || pins->entBits() != macro.bits || macro.bits <= 64)
        fail("the probe's pins in " + macro.scope + " do not hold " + std::to_string(macro.bits) + " bits");
    macro.pins = static_cast<const uint32_t*>(pins->datap());
    for (int state = 0; state < 8; state++) {
        for (const char* kind : {"clock_", "bist_"}) {
            const VerilatedVar* var = findVar(scope, kind + std::to_string(state));
            if (var->entSize() != 8 || var->udims()) fail(std::string(kind) + " counters of " + macro.scope + " are no 64-bit words");
            (kind[0] == 'c' ? macro.modelClock : macro.modelBist)[state] = static_cast<const uint64_t*>(var->datap());
        }
    }

    // Groups: each functional pin goes with A_MEN, each BIST pin with A_BIST_MEN.
    const unsigned a = macro.addrWidth, d = macro.dataWidth;
    macro.groups = {{"A_MEN", MEN, 1, MEN},          {"A_WEN", WEN, 1, MEN},
                    {"A_REN", REN, 1, MEN},          {"A_DLY", DLY, 1, MEN},
                    {"A_BIST_EN", BIST_EN, 1, BIST_MEN}, {"A_BIST_MEN", BIST_MEN, 1, BIST_MEN},
                    {"A_BIST_WEN", BIST_WEN, 1, BIST_MEN}, {"A_BIST_REN", BIST_REN, 1, BIST_MEN},
                    {"A_ADDR", SINGLES, a, MEN},     {"A_BIST_ADDR", SINGLES + a, a, BIST_MEN},
                    {"A_DIN", SINGLES + 2 * a, d, MEN}, {"A_BM", SINGLES + 2 * a + d, d, MEN},
                    {"A_BIST_DIN", SINGLES + 2 * a + 2 * d, d, BIST_MEN},
                    {"A_BIST_BM", SINGLES + 2 * a + 3 * d, d, BIST_MEN}};
    macro.groupOf.assign(macro.bits, -1);
    for (size_t index = 0; index < macro.groups.size(); index++)
        for (unsigned bit = 0; bit < macro.groups[index].width; bit++) macro.groupOf[macro.groups[index].first + bit] = index;
    macro.counts.assign(Macro::GROUPS + 5 * macro.groups.size(), 0);
    macro.previous.assign((macro.bits + 31) / 32, 0);
}

struct Window {
    std::string label;
    uint64_t from, to;
    std::vector<std::vector<uint64_t>> atStart, atEnd;
    bool started = false, ended = false;
};

struct Counter {
    double ticksPerNs = 1000.0;
    std::string out;
    std::vector<Macro> macros;
    std::vector<Window> windows;
    std::vector<std::pair<uint64_t, size_t>> boundaries;
    size_t nextBoundary = 0;
    uint64_t steps = 0;
    std::string tracePath;
    FILE* trace = nullptr;

    void load(const std::string& path, VerilatedContext* context) {
        std::ifstream config(path);
        if (!config) fail("can't open the configuration " + path);
        ticksPerNs = std::pow(10.0, -9 - context->timeprecision());
        std::string line;
        while (std::getline(config, line)) {
            std::istringstream words(line);
            std::string key;
            if (!(words >> key) || key[0] == '#') continue;
            if (key == "out") words >> out;
            else if (key == "trace") words >> tracePath;
            else if (key == "window") {
                double from, to;
                Window window;
                if (!(words >> from >> to >> window.label) || !(from >= 0) || !(to > from)) fail("bad window line '" + line + "'");
                window.from = llround(from * ticksPerNs);
                window.to = llround(to * ticksPerNs);
                windows.push_back(window);
            } else fail("unknown key '" + key + "' in " + path);
        }
        if (out.empty() || windows.empty()) fail(path + " must give out and at least one window");
    }

    void start(VerilatedContext* context) {
        for (const auto& entry : *context->scopeNameMap()) {
            const std::string name = entry.first;
            const std::string suffix = ".macro_power_probe";
            if (name.size() > suffix.size() && name.compare(name.size() - suffix.size(), suffix.size(), suffix) == 0) {
                if (!entry.second->varsp()) fail("the probe in " + name + " has no public variables");
                macros.emplace_back();
                bindMacro(macros.back(), entry.second);
            }
        }
        if (macros.empty()) fail("no macro_power_probe in the model, so no SRAM model was bound");
        std::sort(macros.begin(), macros.end(), [](const Macro& a, const Macro& b) { return a.scope < b.scope; });
        for (Macro& macro : macros) std::copy(macro.pins, macro.pins + macro.previous.size(), macro.previous.begin());
        for (size_t index = 0; index < windows.size(); index++) {
            boundaries.emplace_back(windows[index].from, index * 2);
            boundaries.emplace_back(windows[index].to, index * 2 + 1);
        }
        std::sort(boundaries.begin(), boundaries.end());

        // The trace holds every input pin before each A_CLK edge in the first window.
        if (!tracePath.empty()) {
            trace = fopen(tracePath.c_str(), "w");
            if (!trace) fail("can't write " + tracePath);
            for (size_t index = 0; index < macros.size(); index++) fprintf(trace, "macro %zu %s\n", index, macros[index].scope.c_str());
        }
    }

    // Window edges at or before the coming time step, so that an event at t counts when from <= t < to
    void edges(uint64_t time) {
        while (nextBoundary < boundaries.size() && boundaries[nextBoundary].first <= time) {
            Window& window = windows[boundaries[nextBoundary].second / 2];
            std::vector<std::vector<uint64_t>> now;
            for (const Macro& macro : macros) now.push_back(macro.snapshot(boundaries[nextBoundary].first));
            if (boundaries[nextBoundary].second & 1) {
                window.atEnd = now;
                window.ended = true;
            } else {
                window.atStart = now;
                window.started = true;
            }
            nextBoundary++;
        }
    }

    void step(uint64_t time) {
        steps++;
        const bool tracing = trace && time >= windows[0].from && time < windows[0].to;
        for (size_t index = 0; index < macros.size(); index++) {
            Macro& macro = macros[index];
            const size_t count = macro.previous.size();
            bool changed = false;
            for (size_t word = 0; word < count && !changed; word++) changed = macro.pins[word] != macro.previous[word];
            if (!changed) continue;
            std::vector<uint32_t> now(macro.pins, macro.pins + count);
            const std::vector<uint32_t>& before = macro.previous;

            // Rising clock edges, with the enables of the previous step
            if (!macro.bit(before, CLK) && macro.bit(now, CLK)) {
                const int state = macro.bit(before, MEN) << 2 | macro.bit(before, WEN) << 1 | macro.bit(before, REN);
                macro.counts[Macro::STEP_CLOCK + state]++;
                if (macro.bit(before, BIST_EN)) macro.counts[Macro::BIST_SELECTED]++;

                // An access on the port that A_BIST_EN deselects, which the model ignores and the
                // Liberty still charges
                const bool bist = macro.bit(before, BIST_EN);
                const int men = bist ? MEN : BIST_MEN, wen = bist ? WEN : BIST_WEN, ren = bist ? REN : BIST_REN;
                if (macro.bit(before, men) && (macro.bit(before, wen) || macro.bit(before, ren)))
                    macro.counts[Macro::IGNORED]++;
                if (tracing) {
                    fprintf(trace, "%zu %" PRIu64, index, time);
                    for (size_t word = count; word-- > 0;)
                        fprintf(trace, " %08x", before[word] & (word ? ~0u : ~(1u << CLK | 1u << BIST_CLK)));
                    fprintf(trace, "\n");
                }
            }
            if (!macro.bit(before, BIST_CLK) && macro.bit(now, BIST_CLK)) {
                const int state = macro.bit(before, BIST_MEN) << 2 | macro.bit(before, BIST_WEN) << 1 | macro.bit(before, BIST_REN);
                macro.counts[Macro::STEP_BIST + state]++;
            }

            // Other pins by the enable of their port after the step
            for (size_t word = 0; word < count; word++) {
                for (uint32_t diff = now[word] ^ before[word]; diff; diff &= diff - 1) {
                    const unsigned index = word * 32 + __builtin_ctz(diff);
                    const int group = macro.groupOf[index];
                    if (group < 0) continue;
                    const Group& pin = macro.groups[group];
                    const bool rise = macro.bit(now, index);
                    const bool enabled = macro.bit(now, pin.enable);
                    uint64_t* slot = &macro.counts[Macro::GROUPS + 5 * group];
                    slot[(enabled ? 0 : 2) + (rise ? 0 : 1)]++;
                    if (macro.bit(now, pin.enable) != macro.bit(before, pin.enable)) slot[4]++;
                }
            }
            for (unsigned pin = 0; pin < SINGLES; pin++) {
                if (macro.bit(now, pin) == macro.bit(before, pin)) continue;
                if (!macro.bit(now, pin)) macro.highTicks[pin] += time - macro.since[pin];
                macro.since[pin] = time;
            }
            macro.previous = now;
        }
    }

    void finish(uint64_t time) {
        const double endNs = time / ticksPerNs;
        for (const Window& window : windows)
            if (!window.ended) {
                char message[200];
                snprintf(message, sizeof message, "window %s (%.3f to %.3f ns) ends after the run, which ended at %.3f ns",
                         window.label.c_str(), window.from / ticksPerNs, window.to / ticksPerNs, endNs);
                fail(message);
            }
        const std::string path = out + "/raw.tsv";
        FILE* file = fopen(path.c_str(), "w");
        if (!file) fail("can't write " + path);
        fprintf(file, "window\tfrom_ns\tto_ns\tscope\tdata_width\taddr_width");
        for (const char* kind : {"model_clock_", "model_bist_", "step_clock_", "step_bist_"})
            for (const char* state : STATES) fprintf(file, "\t%s%s", kind, state);
        fprintf(file, "\tbist_selected_edges\tignored_port_accesses");
        for (const Group& group : macros.front().groups)
            for (const char* kind : {"rise_en1", "fall_en1", "rise_en0", "fall_en0", "enable_changed"})
                fprintf(file, "\t%s_%s", group.name.c_str(), kind);
        for (const char* pin : PIN_NAMES) fprintf(file, "\t%s_high_ns", pin);
        fprintf(file, "\n");
        for (const Window& window : windows) {
            for (size_t index = 0; index < macros.size(); index++) {
                const Macro& macro = macros[index];
                fprintf(file, "%s\t%.4f\t%.4f\t%s\t%u\t%u", window.label.c_str(), window.from / ticksPerNs,
                        window.to / ticksPerNs, macro.scope.c_str(), macro.dataWidth, macro.addrWidth);
                const size_t highs = window.atEnd[index].size() - SINGLES;
                for (size_t slot = 0; slot < highs; slot++)
                    fprintf(file, "\t%" PRIu64, window.atEnd[index][slot] - window.atStart[index][slot]);
                for (size_t slot = highs; slot < window.atEnd[index].size(); slot++)
                    fprintf(file, "\t%.4f", (window.atEnd[index][slot] - window.atStart[index][slot]) / ticksPerNs);
                fprintf(file, "\n");
            }
        }
        if (fclose(file)) fail("can't write " + path);
        if (trace && fclose(trace)) fail("can't write " + tracePath);
        FILE* run = fopen((out + "/run.txt").c_str(), "w");
        if (!run) fail("can't write " + out + "/run.txt");
        fprintf(run, "end_ns %.4f\nsteps %" PRIu64 "\nmacros %zu\n", endNs, steps, macros.size());
        fclose(run);
    }
};

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    const std::string prefix = "+" + name + "=";
    return found.compare(0, prefix.size(), prefix) == 0 ? found.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    // Without a configuration the bench runs alone, for its FIGURE lines.
    const std::string configuration = plusarg(context.get(), "macro_power");
    std::unique_ptr<Counter> counter;
    if (!configuration.empty()) {
        counter.reset(new Counter);
        counter->load(configuration, context.get());
    }

    top->eval();
    if (counter) counter->start(context.get());
    while (!context->gotFinish() && top->eventsPending()) {
        const uint64_t next = top->nextTimeSlot();
        if (counter) counter->edges(next);
        context->time(next);
        top->eval();
        if (counter) counter->step(next);
    }
    if (!context->gotFinish()) fail("the bench stopped without $finish");
    top->final();
    if (counter) counter->finish(context->time());
    return 0;
}
