// Net activity sampler for the gate-level bench under Verilator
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
    fprintf(stderr, "ACTIVITY ERROR: %s\n", message.c_str());
    fflush(stdout);
    exit(3);
}

template <typename T>
static std::vector<T> readArray(const std::string& path, size_t count) {
    std::vector<T> values(count);
    FILE* file = fopen(path.c_str(), "rb");
    if (!file) fail("can't open " + path);
    const size_t got = count ? fread(values.data(), sizeof(T), count, file) : 0;
    const bool extra = fgetc(file) != EOF;
    fclose(file);
    if (got != count || extra) fail(path + " does not hold exactly " + std::to_string(count) + " values");
    return values;
}

template <typename T>
static void writeArray(const std::string& path, const std::vector<T>& values) {
    FILE* file = fopen(path.c_str(), "wb");
    if (!file || fwrite(values.data(), sizeof(T), values.size(), file) != values.size() || fclose(file))
        fail("can't write " + path);
}

struct Window {
    std::string label;
    uint64_t from, to;
    std::vector<uint64_t> togglesAtStart, highAtStart, toggles, high;
    bool ended = false;

    // Charge per clk cycle
    std::vector<int64_t> offsets;
    std::vector<int32_t> squares;
    std::vector<double> weights;
    std::vector<double> charge, worst, quiet;
    std::vector<int64_t> worstCycle;
    std::vector<double> cycleStarts;
    FILE* rows = nullptr;
};

// Every toggle of a span, with its time step and new value
struct Dump {
    uint64_t from, to;
    bool started = false;
    std::vector<uint8_t> initial;
    std::vector<uint64_t> times;
    std::vector<uint32_t> nets;
    std::vector<uint8_t> values;
};

struct Sampler {
    double ticksPerNs = 1000.0;
    std::string out;
    size_t netCount = 0;
    std::vector<uint8_t> value;
    std::vector<uint64_t> toggles, since, high;
    std::vector<Window> windows;
    std::vector<Dump> dumps;
    std::vector<Dump*> dumpOrder, openDumps;
    size_t nextDump = 0;
    std::vector<std::pair<uint64_t, size_t>> boundaries;  // time, window index * 2 + end
    size_t nextBoundary = 0;

    // Net n is bit n % 64 of the probe's word n / 64.
    struct Word { const uint64_t* address; uint64_t previous, valid; };
    std::vector<Word> words;

    // Cycles of the clock net
    const uint64_t* clockWord = nullptr;
    uint64_t clockMask = 0;
    bool clockHigh = false;
    bool charging = false;
    size_t squareCount = 0;
    int64_t cycle = -1;
    uint64_t cycleStart = 0;
    std::vector<Window*> active;
    std::vector<int64_t> lastCycle;
    std::vector<double> capacitance;
    std::vector<std::vector<uint32_t>> driven;

    uint64_t steps = 0, cycles = 0;

    void load(const std::string& path, VerilatedContext* context);
    void bind(const std::string& scopeName, VerilatedContext* context, size_t clockNet);
    void loadCharge(const std::string& directory);
    void start();
    void step(uint64_t time);
    void closeCycle(uint64_t time);
    void finish(uint64_t time);
    void toggle(uint32_t net, bool now, uint64_t time);
};

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    const std::string prefix = "+" + name + "=";
    return found.compare(0, prefix.size(), prefix) == 0 ? found.substr(prefix.size()) : std::string();
}

void Sampler::load(const std::string& path, VerilatedContext* context) {
    std::ifstream config(path);
    if (!config) fail("can't open the configuration " + path);
    ticksPerNs = std::pow(10.0, -9 - context->timeprecision());
    std::string line, scope, charge;
    long clock = -1;
    std::vector<std::pair<double, double>> spans, dumpSpans;
    std::vector<std::string> labels;
    while (std::getline(config, line)) {
        std::istringstream words(line);
        std::string key;
        if (!(words >> key) || key[0] == '#') continue;
        if (key == "scope") words >> scope;
        else if (key == "nets") words >> netCount;
        else if (key == "clock") words >> clock;
        else if (key == "out") words >> out;
        else if (key == "charge") words >> charge;
        else if (key == "squares") words >> squareCount;
        else if (key == "window") {
            double from, to;
            std::string label;
            if (!(words >> from >> to >> label) || !(from >= 0) || !(to > from)) fail("bad window line '" + line + "'");
            spans.emplace_back(from, to);
            labels.push_back(label);
        } else if (key == "dump") {
            double from, to;
            if (!(words >> from >> to) || !(from >= 0) || !(to > from)) fail("bad dump line '" + line + "'");
            dumpSpans.emplace_back(from, to);
        } else fail("unknown key '" + key + "' in " + path);
    }
    if (scope.empty() || !netCount || out.empty() || clock < 0)
        fail(path + " must give scope, nets, clock and out");
    for (size_t index = 0; index < spans.size(); index++) {
        Window window;
        window.label = labels[index];
        window.from = llround(spans[index].first * ticksPerNs);
        window.to = llround(spans[index].second * ticksPerNs);
        windows.push_back(std::move(window));
    }
    for (const auto& span : dumpSpans) {
        Dump dump;
        dump.from = llround(span.first * ticksPerNs);
        dump.to = llround(span.second * ticksPerNs);
        dumps.push_back(std::move(dump));
    }
    for (Dump& dump : dumps) dumpOrder.push_back(&dump);
    std::stable_sort(dumpOrder.begin(), dumpOrder.end(),
                     [](const Dump* one, const Dump* other) { return one->from < other->from; });
    bind(scope, context, clock);
    if (!charge.empty()) loadCharge(charge);
}

void Sampler::bind(const std::string& scopeName, VerilatedContext* context, size_t clockNet) {
    const VerilatedScope* scope = nullptr;
    for (const auto& entry : *context->scopeNameMap())
        if (scopeName == entry.first) scope = entry.second;
    if (!scope || !scope->varsp()) fail("the model has no scope " + scopeName + " with public words");

    for (size_t first = 0; first < netCount; first += 64) {
        const std::string name = "word" + std::to_string(first / 64);
        const auto found = scope->varsp()->find(name.c_str());
        if (found == scope->varsp()->end()) fail("the probe has no " + name);
        if (found->second.entSize() != 8 || found->second.udims()) fail("the probe's " + name + " is no 64-bit word");
        const size_t count = std::min<size_t>(64, netCount - first);
        words.push_back({static_cast<const uint64_t*>(found->second.datap()), 0,
                         count == 64 ? ~uint64_t(0) : (uint64_t(1) << count) - 1});
    }
    if (scope->varsp()->find(("word" + std::to_string(words.size())).c_str()) != scope->varsp()->end())
        fail("the probe holds more words than the nets need");
    if (clockNet >= netCount) fail("the clock's net number is not in the net list");
    clockWord = words[clockNet / 64].address;
    clockMask = uint64_t(1) << (clockNet % 64);
}

void Sampler::loadCharge(const std::string& directory) {
    if (!squareCount) fail("a charge run needs the number of squares");
    charging = true;
    const std::vector<int32_t> driver = readArray<int32_t>(directory + "/driver.i32", netCount);
    capacitance = readArray<double>(directory + "/capacitance.f64", netCount);
    driven.assign(squareCount, {});
    for (uint32_t net = 0; net < netCount; net++) {
        if (driver[net] >= int32_t(squareCount)) fail("a driver square is out of the grid");
        if (driver[net] >= 0) driven[driver[net]].push_back(net);
    }
    for (size_t index = 0; index < windows.size(); index++) {
        Window& window = windows[index];
        const std::string stem = directory + "/window" + std::to_string(index);
        window.offsets = readArray<int64_t>(stem + ".offsets.i64", netCount + 1);
        const size_t entries = window.offsets.back();
        window.squares = readArray<int32_t>(stem + ".squares.i32", entries);
        window.weights = readArray<double>(stem + ".weights.f64", entries);
        for (int32_t square : window.squares)
            if (square < 0 || square >= int32_t(squareCount)) fail("a weight's square is out of the grid");
        window.charge.assign(squareCount, 0.0);
        window.worst.assign(squareCount, -1.0);
        window.quiet.assign(squareCount, 0.0);
        window.worstCycle.assign(squareCount, -1);
        const std::string rows = out + "/window" + std::to_string(index) + ".charge.f64";
        window.rows = fopen(rows.c_str(), "wb");
        if (!window.rows) fail("can't write " + rows);
    }
    lastCycle.assign(netCount, -1);
}

void Sampler::start() {
    value.assign(netCount, 0);
    toggles.assign(netCount, 0);
    since.assign(netCount, 0);
    high.assign(netCount, 0);
    for (size_t index = 0; index < words.size(); index++) {
        words[index].previous = *words[index].address & words[index].valid;
        for (size_t bit = 0; bit < 64 && index * 64 + bit < netCount; bit++)
            value[index * 64 + bit] = words[index].previous >> bit & 1;
    }
    clockHigh = *clockWord & clockMask;
    for (size_t index = 0; index < windows.size(); index++) {
        boundaries.emplace_back(windows[index].from, index * 2);
        boundaries.emplace_back(windows[index].to, index * 2 + 1);
    }
    std::sort(boundaries.begin(), boundaries.end());
}

inline void Sampler::toggle(uint32_t net, bool now, uint64_t time) {
    toggles[net]++;
    if (!now) high[net] += time - since[net];
    since[net] = time;
    value[net] = now;
    for (Dump* dump : openDumps) {
        dump->times.push_back(time);
        dump->nets.push_back(net);
        dump->values.push_back(now);
    }
    if (!charging) return;
    lastCycle[net] = cycle;
    for (Window* window : active)
        for (int64_t entry = window->offsets[net]; entry < window->offsets[net + 1]; entry++)
            window->charge[window->squares[entry]] += window->weights[entry];
}

void Sampler::closeCycle(uint64_t time) {
    for (Window* open : active) {
        Window& window = *open;
        if (time <= window.to) {
            const int64_t index = int64_t(window.cycleStarts.size());
            window.cycleStarts.push_back(cycleStart / ticksPerNs);
            if (fwrite(window.charge.data(), sizeof(double), squareCount, window.rows) != squareCount)
                fail("can't write the charge of a cycle");
            for (size_t square = 0; square < squareCount; square++) {
                if (window.charge[square] <= window.worst[square]) continue;
                window.worst[square] = window.charge[square];
                window.worstCycle[square] = index;
                double quiet = 0.0;
                for (uint32_t net : driven[square])
                    if (lastCycle[net] != cycle) quiet += capacitance[net];
                window.quiet[square] = quiet;
            }
        }
        std::fill(window.charge.begin(), window.charge.end(), 0.0);
    }
    cycles++;
    cycle++;
    cycleStart = time;
    active.clear();
    for (Window& window : windows)
        if (time >= window.from && time < window.to) active.push_back(&window);
}

void Sampler::step(uint64_t time) {
    steps++;

    // Window edges before this step's toggles
    while (nextBoundary < boundaries.size() && boundaries[nextBoundary].first <= time) {
        const uint64_t edge = boundaries[nextBoundary].first;
        Window& window = windows[boundaries[nextBoundary].second / 2];
        const bool end = boundaries[nextBoundary].second & 1;
        std::vector<uint64_t> highNow(netCount);
        for (size_t net = 0; net < netCount; net++) highNow[net] = high[net] + (value[net] ? edge - since[net] : 0);
        if (!end) {
            window.togglesAtStart = toggles;
            window.highAtStart = highNow;
        } else {
            window.toggles.resize(netCount);
            window.high.resize(netCount);
            for (size_t net = 0; net < netCount; net++) {
                window.toggles[net] = toggles[net] - window.togglesAtStart[net];
                window.high[net] = highNow[net] - window.highAtStart[net];
            }
            window.ended = true;
        }
        nextBoundary++;
    }

    // A rising edge of the clock opens a cycle, and this step's toggles belong to it.
    const bool clockNow = *clockWord & clockMask;
    if (charging && clockNow && !clockHigh) closeCycle(time);
    clockHigh = clockNow;

    // Dumps that hold this step, with the net values as one opens
    if (!dumps.empty()) {
        openDumps.erase(std::remove_if(openDumps.begin(), openDumps.end(),
                                       [time](const Dump* dump) { return time >= dump->to; }),
                        openDumps.end());
        for (; nextDump < dumpOrder.size() && dumpOrder[nextDump]->from <= time; nextDump++) {
            Dump* dump = dumpOrder[nextDump];
            dump->initial = value;
            dump->started = true;
            if (time < dump->to) openDumps.push_back(dump);
        }
    }

    for (size_t index = 0; index < words.size(); index++) {
        Word& word = words[index];
        const uint64_t now = *word.address & word.valid;
        uint64_t changed = now ^ word.previous;
        if (!changed) continue;
        word.previous = now;
        for (; changed; changed &= changed - 1) {
            const int bit = __builtin_ctzll(changed);
            toggle(uint32_t(index * 64 + bit), now >> bit & 1, time);
        }
    }
}

void Sampler::finish(uint64_t time) {
    const double endNs = time / ticksPerNs;
    for (size_t index = 0; index < windows.size(); index++) {
        const Window& window = windows[index];
        if (!window.ended) {
            char message[200];
            snprintf(message, sizeof message, "window %s (%.3f to %.3f ns) ends after the run, which ended at %.3f ns",
                     window.label.c_str(), window.from / ticksPerNs, window.to / ticksPerNs, endNs);
            fail(message);
        }
        const std::string stem = out + "/window" + std::to_string(index);
        writeArray(stem + ".toggles.u64", window.toggles);
        std::vector<double> highNs(netCount);
        for (size_t net = 0; net < netCount; net++) highNs[net] = window.high[net] / ticksPerNs;
        writeArray(stem + ".high.f64", highNs);
        if (charging) {
            if (fclose(window.rows)) fail("can't write the charge rows");
            writeArray(stem + ".cycles.f64", window.cycleStarts);
            FILE* file = fopen((stem + ".worst.tsv").c_str(), "w");
            if (!file) fail("can't write " + stem + ".worst.tsv");
            for (size_t square = 0; square < squareCount; square++)
                fprintf(file, "%zu\t%.9g\t%" PRId64 "\t%.9g\n", square, window.worst[square],
                        window.worstCycle[square], window.quiet[square]);
            fclose(file);
        }
    }
    for (size_t index = 0; index < dumps.size(); index++) {
        const Dump& dump = dumps[index];
        if (time < dump.to || !dump.started) {
            char message[200];
            snprintf(message, sizeof message, "dump %.3f to %.3f ns ends after the run, which ended at %.3f ns",
                     dump.from / ticksPerNs, dump.to / ticksPerNs, endNs);
            fail(message);
        }
        const std::string stem = out + "/dump" + std::to_string(index);
        writeArray(stem + ".initial.u8", dump.initial);
        writeArray(stem + ".time.u64", dump.times);
        writeArray(stem + ".net.u32", dump.nets);
        writeArray(stem + ".value.u8", dump.values);
    }
    FILE* file = fopen((out + "/run.txt").c_str(), "w");
    if (!file) fail("can't write " + out + "/run.txt");
    fprintf(file, "end_ns %.4f\nsteps %" PRIu64 "\nclock_cycles %" PRIu64 "\nnets %zu\nwords %zu\n", endNs, steps,
            cycles, netCount, words.size());
    fclose(file);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    // Without a configuration the bench runs alone, for its FIGURE lines.
    const std::string configuration = plusarg(context.get(), "activity");
    std::unique_ptr<Sampler> sampler;
    if (!configuration.empty()) {
        sampler.reset(new Sampler);
        sampler->load(configuration, context.get());
    }

    top->eval();
    if (sampler) sampler->start();
    while (!context->gotFinish() && top->eventsPending()) {
        context->time(top->nextTimeSlot());
        top->eval();
        if (sampler) sampler->step(context->time());
    }
    if (!context->gotFinish()) fail("the bench stopped without $finish");
    top->final();
    if (sampler) sampler->finish(context->time());

    // Peak memory of this program alone, which the rusage of a forked child overstates
    std::ifstream status("/proc/self/status");
    std::string line;
    while (std::getline(status, line))
        if (line.compare(0, 6, "VmHWM:") == 0) fprintf(stderr, "activity peak memory%s\n", line.c_str() + 6);
    return 0;
}
