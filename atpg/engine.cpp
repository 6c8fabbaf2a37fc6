// Stuck-at pattern generation and fault simulation on the capture model of atpg/model.py
//
// Values are three-state in two rails (one, zero), 64 patterns to a word; a net with neither
// rail set is unknown. Every pattern block holds one pattern type, since the type fixes scan_en,
// the clocks and the resets. Deterministic patterns come from a SAT solver, one fault at a time,
// over the fault's cone; an unsatisfiable cone is the proof that the fault is untestable.
// Release 1.5's procedure (every clock pulsed together) runs first, and the faults it leaves are then
// targeted with captures that pulse one clock alone, in which the registers that capture from
// another clock are compared. With --x-analysis it reads a pattern file back and gives every
// unknown value at a flop or an output its reason.

#include <algorithm>
#include <array>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <mutex>
#include <numeric>
#include <queue>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace std;
typedef uint64_t word;

static void die(const string& message) {
    fprintf(stderr, "engine: %s\n", message.c_str());
    exit(2);
}

// Random numbers, xorshift64*
struct Random {
    word state;
    explicit Random(word seed) : state(seed * 0x9E3779B97F4A7C15ULL + 1) {}
    word next() {
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        return state * 2685821657736338717ULL;
    }
};

// Model
enum { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };
enum Role { ROLE_DATA, ROLE_CLOCK, ROLE_RESET, ROLE_TEST_MODE, ROLE_SCAN_EN, ROLE_SCAN_IN };
enum Driver { DRV_NONE, DRV_GATE, DRV_PI, DRV_ZERO, DRV_ONE, DRV_X, DRV_FF };
enum PatternType { PT_CAPTURE, PT_RESET, PT_CHAIN, PT_CLK, PT_HCLK, PT_TCK, PT_TYPES };
static const char* TYPE_NAMES[] = {"capture", "reset", "chain", "capture_clk", "capture_hclk", "capture_tck"};
static const char* CLOCK_NAMES[] = {"clk", "hclk", "tck"};
static const int ONE_CLOCK_TYPES[] = {PT_CLK, PT_HCLK, PT_TCK};

// A one-clock capture pulses the clock of that index alone
static bool oneClock(int type) { return type >= PT_CLK; }
static int pulsedClock(int type) { return type - PT_CLK; }
enum FfPin { FP_D, FP_SD, FP_SE, FP_RB, FP_CLK, FP_Q };
static const char* FF_PIN_NAMES[] = {"D", "SCD", "SCE", "RESET_B", "CLK", "Q"};

struct CellType {
    string name;
    int inputs;
    vector<int> ops;
    word table;  // truth table, bit m is the output for input minterm m
};

struct Gate {
    int type, out, level;
    vector<int> in;
};

struct Flop {
    int pin[6];  // D SD SE RB CLK Q, -1 if open
    int edge;    // 0 rising, 1 falling, 2 not on a chain, 3 rising but capturing from another clock
    int clock = -1;  // index into CLOCK_NAMES, -1 for a flop outside the chains with no clock port
};

struct Fault {
    int id, value, kind, a, b;  // kind 0 stem (a net), 1 gate input (a gate, b pin), 2 flop pin (a flop, b pin)
    int rep;
};

enum FaultClass {
    FC_UNTRIED, FC_DETECTED, FC_TIED, FC_BLOCKED, FC_REDUNDANT, FC_UNUSED, FC_SHADOW, FC_PROCEDURE, FC_ABORTED
};
static const char* CLASS_NAMES[] = {"undetected", "DT", "TI", "BL", "RE", "UU", "AU-shadow", "AU-procedure", "AB"};

struct Model {
    int nets = 0;
    vector<CellType> types;
    vector<Gate> gates;
    vector<Flop> flops;
    vector<int> driverKind, driverIndex;
    vector<pair<int, Role>> pis;
    vector<int> piClock;  // index into CLOCK_NAMES for a clock port, else -1
    vector<string> piNames, poNames;
    vector<int> pos;
    vector<char> clockNet, macroInput;
    vector<vector<pair<int, int>>> gateLoads;  // net -> (gate, pin)
    vector<vector<pair<int, int>>> flopLoads;  // net -> (flop, pin)
    vector<vector<int>> poLoads;               // net -> po index
    vector<int> order;                         // gates in level order
    int maxLevel = 0;
    vector<Fault> faults;
    struct Chain {
        string in, out;
        vector<int> cells;
    };
    vector<Chain> chains;
    vector<int> sources;      // controllable sources: pi index (>= 0) or ~flop (< 0)
    vector<int> sourceOfNet;  // net -> index into sources, or -1
};

static word tableOf(const vector<int>& ops, int inputs) {
    word table = 0;
    for (int m = 0; m < (1 << inputs); m++) {
        vector<int> stack;
        for (int op : ops) {
            if (op >= 0) {
                stack.push_back((m >> op) & 1);
            } else if (op == OP_NOT) {
                stack.back() ^= 1;
            } else if (op == OP_ZERO || op == OP_ONE) {
                stack.push_back(op == OP_ONE);
            } else {
                int b = stack.back();
                stack.pop_back();
                int a = stack.back();
                stack.pop_back();
                stack.push_back(op == OP_AND ? (a & b) : op == OP_OR ? (a | b) : (a ^ b));
            }
        }
        if (stack.back()) table |= word(1) << m;
    }
    return table;
}

static string clockList(unsigned mask) {
    string text;
    for (int c = 0; c < 3; c++)
        if (mask & (1u << c)) text += (text.empty() ? "" : " and ") + string(CLOCK_NAMES[c]);
    return text.empty() ? "no clock port" : text;
}

// Clock domains
// A one-clock capture compares the flops marked as capturing from another clock (edge 3) because
// their sources in other domains are held. That holds only if every chain flop takes its clock
// from exactly one port and the marks are exactly the rising-edge chain flops whose data or
// clock-gate enable comes from another clock's flops, so a model that breaks either is refused.
static void checkClocks(Model& model) {
    vector<unsigned char> reach(model.nets, 0);
    vector<int> front;
    for (size_t i = 0; i < model.pis.size(); i++) {
        if (model.piClock[i] < 0) continue;
        reach[model.pis[i].first] |= 1u << model.piClock[i];
        front.push_back(model.pis[i].first);
    }
    for (size_t k = 0; k < front.size(); k++) {
        int net = front[k];
        if (!model.clockNet[net]) die("net " + to_string(net) + " carries " + clockList(reach[net]) + " but is not a clock net");
        for (auto& load : model.gateLoads[net]) {
            int out = model.gates[load.first].out;
            if (out < 0 || (reach[out] | reach[net]) == reach[out]) continue;
            reach[out] |= reach[net];
            front.push_back(out);
        }
    }
    for (int f = 0; f < (int)model.flops.size(); f++) {
        Flop& flop = model.flops[f];
        unsigned mask = flop.pin[FP_CLK] >= 0 ? reach[flop.pin[FP_CLK]] : 0;
        flop.clock = -1;
        for (int c = 0; c < 3; c++)
            if (mask == (1u << c)) flop.clock = c;
        if (flop.clock < 0 && (flop.edge != 2 || mask))
            die("flop " + to_string(f) + " takes its clock from " + clockList(mask));
    }

    // clocks of the flops in each net's combinational fan-in
    vector<unsigned char> sourceClocks(model.nets, 0);
    for (auto& flop : model.flops)
        if (flop.pin[FP_Q] >= 0 && flop.clock >= 0) sourceClocks[flop.pin[FP_Q]] = 1u << flop.clock;
    for (int g : model.order) {
        const Gate& gate = model.gates[g];
        if (gate.out < 0 || model.clockNet[gate.out]) continue;
        for (int net : gate.in)
            if (net >= 0 && !model.clockNet[net]) sourceClocks[gate.out] |= sourceClocks[net];
    }
    for (int f = 0; f < (int)model.flops.size(); f++) {
        const Flop& flop = model.flops[f];
        if (flop.edge != 0 && flop.edge != 3) continue;
        unsigned sources = flop.pin[FP_D] >= 0 ? sourceClocks[flop.pin[FP_D]] : 0;
        int net = flop.pin[FP_CLK];
        while (net >= 0 && model.driverKind[net] == DRV_GATE) {
            const Gate& gate = model.gates[model.driverIndex[net]];
            net = -1;
            for (int in : gate.in) {
                if (in >= 0 && model.clockNet[in]) net = in;
                else if (in >= 0) sources |= sourceClocks[in];
            }
        }
        unsigned others = sources & ~(1u << flop.clock);
        if (flop.edge == 3 && !others)
            die("flop " + to_string(f) + " is marked as capturing from another clock, but its sources are flops of " +
                clockList(sources) + ", which pulse with its own clock " + CLOCK_NAMES[flop.clock]);
        if (flop.edge == 0 && others)
            die("flop " + to_string(f) + " of " + CLOCK_NAMES[flop.clock] + " captures from flops of " + clockList(others) +
                " but is not marked as capturing from another clock");
    }
}

static Model readModel(const string& path) {
    Model model;
    ifstream file(path);
    if (!file) die("can't read " + path);
    string line;
    vector<tuple<int, string, string>> rawFaults;
    while (getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        istringstream fields(line);
        string key;
        fields >> key;
        if (key == "nets") {
            fields >> model.nets;
            model.driverKind.assign(model.nets, DRV_NONE);
            model.driverIndex.assign(model.nets, -1);
            model.clockNet.assign(model.nets, 0);
            model.macroInput.assign(model.nets, 0);
            model.gateLoads.resize(model.nets);
            model.flopLoads.resize(model.nets);
            model.poLoads.resize(model.nets);
            model.sourceOfNet.assign(model.nets, -1);
        } else if (key == "type") {
            CellType type;
            int id;
            fields >> id >> type.name >> type.inputs;
            string token;
            while (fields >> token) {
                if (token == "!") type.ops.push_back(OP_NOT);
                else if (token == "&") type.ops.push_back(OP_AND);
                else if (token == "|") type.ops.push_back(OP_OR);
                else if (token == "^") type.ops.push_back(OP_XOR);
                else if (token == "0") type.ops.push_back(OP_ZERO);
                else if (token == "1") type.ops.push_back(OP_ONE);
                else if (token[0] == 'i') type.ops.push_back(atoi(token.c_str() + 1));
                else die("bad token " + token);
            }
            if (type.inputs > 6) die("cell type with more than 6 inputs: " + type.name);
            type.table = tableOf(type.ops, type.inputs);
            if (id != (int)model.types.size()) die("type ids out of order");
            model.types.push_back(type);
        } else if (key == "gate") {
            Gate gate;
            int id;
            fields >> id >> gate.type >> gate.out;
            int net;
            while (fields >> net) gate.in.push_back(net);
            if ((int)gate.in.size() != model.types[gate.type].inputs) die("gate input count, line: " + line);
            if (gate.out >= 0) {
                if (model.driverKind[gate.out] != DRV_NONE) die("two drivers: " + line);
                model.driverKind[gate.out] = DRV_GATE;
                model.driverIndex[gate.out] = id;
            }
            model.gates.push_back(gate);
        } else if (key == "ff") {
            Flop flop;
            int id;
            fields >> id;
            int d, sd, se, rb, clk, q;
            fields >> q >> d >> sd >> se >> rb >> clk >> flop.edge;
            flop.pin[FP_D] = d;
            flop.pin[FP_SD] = sd;
            flop.pin[FP_SE] = se;
            flop.pin[FP_RB] = rb;
            flop.pin[FP_CLK] = clk;
            flop.pin[FP_Q] = q;
            if (q >= 0) {
                model.driverKind[q] = flop.edge == 2 ? DRV_X : DRV_FF;
                model.driverIndex[q] = id;
            }
            model.flops.push_back(flop);
        } else if (key == "pi") {
            int net;
            string role, name;
            fields >> net >> role >> name;
            Role r = role == "clock" ? ROLE_CLOCK : role == "reset" ? ROLE_RESET : role == "test_mode" ? ROLE_TEST_MODE
                   : role == "scan_en" ? ROLE_SCAN_EN : role == "scan_in" ? ROLE_SCAN_IN : ROLE_DATA;
            int clock = -1;
            for (int c = 0; c < 3; c++)
                if (name == CLOCK_NAMES[c]) clock = c;
            if ((r == ROLE_CLOCK) != (clock >= 0)) die("clock port role and name disagree: " + line);
            model.driverKind[net] = DRV_PI;
            model.driverIndex[net] = model.pis.size();
            model.pis.push_back({net, r});
            model.piClock.push_back(clock);
            model.piNames.push_back(name);
        } else if (key == "src") {
            int net;
            string kind;
            fields >> net >> kind;
            if (kind == "x") {
                model.driverKind[net] = DRV_X;
            } else if (kind == "const0" || kind == "const1") {
                model.driverKind[net] = kind == "const1" ? DRV_ONE : DRV_ZERO;
            } else {
                die("bad source " + line);
            }
        } else if (key == "po") {
            int net;
            string name;
            fields >> net >> name;
            model.poLoads[net].push_back(model.pos.size());
            model.pos.push_back(net);
            model.poNames.push_back(name);
        } else if (key == "clocknet") {
            int net;
            fields >> net;
            model.clockNet[net] = 1;
        } else if (key == "macroin") {
            int net;
            fields >> net;
            model.macroInput[net] = 1;
        } else if (key == "chain") {
            Model::Chain chain;
            int id, parity;
            fields >> id >> chain.in >> chain.out >> parity;
            if (parity) die("inverting chain end");
            string cell;
            while (fields >> cell) {
                int flop, inverted;
                if (sscanf(cell.c_str(), "%d:%d", &flop, &inverted) != 2) die("bad chain cell " + cell);
                if (inverted) die("inverting chain path");
                chain.cells.push_back(flop);
            }
            model.chains.push_back(chain);
        } else if (key == "fault") {
            int id;
            string rest;
            fields >> id;
            getline(fields, rest);
            rawFaults.emplace_back(id, rest, line);
        } else {
            die("unknown line: " + line);
        }
    }
    // loads
    for (int g = 0; g < (int)model.gates.size(); g++) {
        for (int k = 0; k < (int)model.gates[g].in.size(); k++) {
            int net = model.gates[g].in[k];
            if (net >= 0) model.gateLoads[net].push_back({g, k});
        }
    }
    for (int f = 0; f < (int)model.flops.size(); f++) {
        for (int p = 0; p < FP_Q; p++) {
            int net = model.flops[f].pin[p];
            if (net >= 0) model.flopLoads[net].push_back({f, p});
        }
    }
    // faults
    for (auto& raw : rawFaults) {
        Fault fault;
        fault.id = get<0>(raw);
        istringstream fields(get<1>(raw));
        string site;
        fields >> fault.value >> site;
        if (site == "gout") {
            int g;
            fields >> g;
            fault.kind = 0;
            fault.a = model.gates[g].out;
            fault.b = g;
        } else if (site == "gin") {
            fault.kind = 1;
            fields >> fault.a >> fault.b;
        } else if (site == "ffpin") {
            string pin;
            fault.kind = 2;
            fields >> fault.a >> pin;
            fault.b = -1;
            for (int p = 0; p < 6; p++)
                if (pin == FF_PIN_NAMES[p]) fault.b = p;
            if (pin == "Q_N") {
                fault.kind = 0;
                fault.a = -1;  // the spares' Q_N is open
            } else if (fault.b < 0) {
                die("bad flop pin " + pin);
            } else if (fault.b == FP_Q) {
                fault.kind = 0;
                fault.a = model.flops[fault.a].pin[FP_Q];
            }
        } else {
            die("bad fault line: " + get<2>(raw));
        }
        if (fault.id != (int)model.faults.size()) die("fault ids out of order");
        fault.rep = fault.id;
        model.faults.push_back(fault);
    }
    // levels
    vector<int> pending(model.gates.size());
    vector<int> ready;
    vector<int> netLevel(model.nets, 0);
    for (int g = 0; g < (int)model.gates.size(); g++) {
        for (int net : model.gates[g].in)
            if (net >= 0 && model.driverKind[net] == DRV_GATE) pending[g]++;
        if (!pending[g]) ready.push_back(g);
    }
    while (!ready.empty()) {
        int g = ready.back();
        ready.pop_back();
        Gate& gate = model.gates[g];
        int level = 0;
        for (int net : gate.in)
            if (net >= 0) level = max(level, netLevel[net]);
        gate.level = level + 1;
        model.maxLevel = max(model.maxLevel, gate.level);
        model.order.push_back(g);
        if (gate.out < 0) continue;
        netLevel[gate.out] = gate.level;
        for (auto& load : model.gateLoads[gate.out])
            if (--pending[load.first] == 0) ready.push_back(load.first);
    }
    if (model.order.size() != model.gates.size()) die("combinational loop in the model");
    stable_sort(model.order.begin(), model.order.end(),
                [&](int a, int b) { return model.gates[a].level < model.gates[b].level; });
    // controllable sources
    for (int i = 0; i < (int)model.pis.size(); i++) {
        model.sourceOfNet[model.pis[i].first] = model.sources.size();
        model.sources.push_back(i);
    }
    for (int f = 0; f < (int)model.flops.size(); f++) {
        if (model.flops[f].edge == 2 || model.flops[f].pin[FP_Q] < 0) continue;
        model.sourceOfNet[model.flops[f].pin[FP_Q]] = model.sources.size();
        model.sources.push_back(~f);
    }
    for (int f = 0; f < (int)model.flops.size(); f++) {
        if (model.flops[f].edge != 2 && model.flops[f].pin[FP_Q] < 0) die("chain flop without Q");
    }
    checkClocks(model);
    return model;
}

// Three-state words
struct Value {
    word one, zero;
};
static inline Value vAnd(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value vOr(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Value vNot(Value a) { return {a.zero, a.one}; }
static inline Value vXor(Value a, Value b) {
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
static inline Value vMux(Value s, Value a, Value b) {  // s ? a : b
    return {(s.one & a.one) | (s.zero & b.one) | (a.one & b.one), (s.one & a.zero) | (s.zero & b.zero) | (a.zero & b.zero)};
}
static const Value V0 = {0, ~word(0)}, V1 = {~word(0), 0}, VX = {0, 0};

template <class Get>
static inline Value evalGate(const Model& model, const Gate& gate, Get get) {
    const CellType& type = model.types[gate.type];
    Value stack[16];
    int top = 0;
    for (int op : type.ops) {
        if (op >= 0) {
            stack[top++] = get(op);
        } else if (op == OP_NOT) {
            stack[top - 1] = vNot(stack[top - 1]);
        } else if (op == OP_ZERO) {
            stack[top++] = V0;
        } else if (op == OP_ONE) {
            stack[top++] = V1;
        } else {
            Value b = stack[--top];
            Value a = stack[--top];
            stack[top++] = op == OP_AND ? vAnd(a, b) : op == OP_OR ? vOr(a, b) : vXor(a, b);
        }
    }
    return stack[0];
}

// A pulsed flop of the falling edge, and a pulsed flop that captures from another clock while every
// clock pulses, take an unknown value; without a pulse they hold. In a chain test such a flop takes
// its chain neighbour, of its own clock, and only its functional input is unknown.
static inline Value flopNext(int edge, int type, Value rb, Value clock, Value se, Value sd, Value d, Value q) {
    if (edge == 2) return VX;
    Value captured;
    if (edge == 3 && type == PT_CHAIN) {
        captured = vMux(clock, vMux(se, sd, VX), q);
    } else if (edge == 1 || (edge == 3 && !oneClock(type))) {
        captured = {clock.zero & q.one, clock.zero & q.zero};
    } else {
        captured = vMux(clock, vMux(se, sd, d), q);
    }
    return vAnd(rb, captured);
}

// Pattern blocks
struct Block {
    int type;
    int count;               // patterns used, 1..64
    vector<word> source;     // one word per controllable source (pis, then loads)
};

static bool fixedInput(const Model& model, int pi, int type, int* value) {
    switch (model.pis[pi].second) {
        case ROLE_TEST_MODE: *value = 1; return true;
        case ROLE_SCAN_EN: *value = type == PT_CHAIN; return true;
        case ROLE_CLOCK:
            *value = oneClock(type) ? model.piClock[pi] == pulsedClock(type) : type != PT_RESET;
            return true;
        case ROLE_RESET:
            if (type == PT_RESET) return false;
            *value = 1;
            return true;
        default: return false;
    }
}

struct Simulator {
    const Model& model;
    vector<Value> good;
    vector<Value> goodNext;
    word valid = 0;
    int type = 0;
    // fault overlay
    vector<Value> faulty;
    vector<unsigned> netStamp, gateStamp, flopStamp, poStamp;
    unsigned stamp = 0;
    vector<int> touchedFlops, touchedPos;
    priority_queue<pair<int, int>, vector<pair<int, int>>, greater<pair<int, int>>> queue;

    explicit Simulator(const Model& m) : model(m) {
        good.assign(model.nets, VX);
        faulty.assign(model.nets, VX);
        netStamp.assign(model.nets, 0);
        gateStamp.assign(model.gates.size(), 0);
        flopStamp.assign(model.flops.size(), 0);
        poStamp.assign(model.pos.size(), 0);
        goodNext.assign(model.flops.size(), VX);
    }

    Value pinValue(int net) const { return net < 0 ? VX : good[net]; }

    void simulate(const Block& block) {
        type = block.type;
        valid = block.count == 64 ? ~word(0) : ((word(1) << block.count) - 1);
        for (int net = 0; net < model.nets; net++) {
            switch (model.driverKind[net]) {
                case DRV_ZERO: good[net] = V0; break;
                case DRV_ONE: good[net] = V1; break;
                default: good[net] = VX;
            }
        }
        for (int s = 0; s < (int)model.sources.size(); s++) {
            int source = model.sources[s];
            int net = source >= 0 ? model.pis[source].first : model.flops[~source].pin[FP_Q];
            word bits = block.source[s];
            good[net] = {bits, ~bits};
        }
        for (int g : model.order) {
            const Gate& gate = model.gates[g];
            if (gate.out < 0) continue;
            good[gate.out] = evalGate(model, gate, [&](int k) { return pinValue(gate.in[k]); });
        }
        for (int f = 0; f < (int)model.flops.size(); f++) {
            const Flop& flop = model.flops[f];
            goodNext[f] = flopNext(flop.edge, type, pinValue(flop.pin[FP_RB]), pinValue(flop.pin[FP_CLK]),
                                   pinValue(flop.pin[FP_SE]), pinValue(flop.pin[FP_SD]), pinValue(flop.pin[FP_D]),
                                   pinValue(flop.pin[FP_Q]));
        }
    }

    Value current(int net) const {
        if (net < 0) return VX;
        return netStamp[net] == stamp ? faulty[net] : good[net];
    }

    void setFaulty(int net, Value value) {
        faulty[net] = value;
        netStamp[net] = stamp;
        for (auto& load : model.gateLoads[net]) {
            int g = load.first;
            if (gateStamp[g] != stamp) {
                gateStamp[g] = stamp;
                queue.push({model.gates[g].level, g});
            }
        }
        for (auto& load : model.flopLoads[net]) {
            if (flopStamp[load.first] != stamp) {
                flopStamp[load.first] = stamp;
                touchedFlops.push_back(load.first);
            }
        }
        for (int p : model.poLoads[net]) {
            if (poStamp[p] != stamp) {
                poStamp[p] = stamp;
                touchedPos.push_back(p);
            }
        }
    }

    static bool differs(Value a, Value b, word mask) {
        return ((a.one ^ b.one) | (a.zero ^ b.zero)) & mask;
    }

    static word detectMask(Value g, Value f) {
        return ((g.one & f.zero) | (g.zero & f.one));
    }

    // Patterns of the block that detect the fault
    word detect(const Fault& fault) {
        stamp++;
        touchedFlops.clear();
        touchedPos.clear();
        int forcedFlop = -1, forcedPin = -1;
        Value stuck = fault.value ? V1 : V0;
        if (fault.kind == 0) {
            if (fault.a < 0) return 0;
            Value value = model.clockNet[fault.a] ? V0 : stuck;
            if (!differs(value, good[fault.a], valid)) return 0;
            setFaulty(fault.a, value);
        } else if (fault.kind == 1) {
            const Gate& gate = model.gates[fault.a];
            if (gate.out < 0) return 0;
            int net = gate.in[fault.b];
            Value value = (net >= 0 && model.clockNet[net]) ? V0 : stuck;
            Value out = evalGate(model, gate, [&](int k) { return k == fault.b ? value : pinValue(gate.in[k]); });
            if (!differs(out, good[gate.out], valid)) return 0;
            setFaulty(gate.out, out);
        } else {
            forcedFlop = fault.a;
            forcedPin = fault.b;
            if (model.flops[fault.a].edge == 2) return 0;
            flopStamp[fault.a] = stamp;
            touchedFlops.push_back(fault.a);
        }
        while (!queue.empty()) {
            int g = queue.top().second;
            queue.pop();
            const Gate& gate = model.gates[g];
            if (gate.out < 0) continue;
            if (fault.kind == 0 && gate.out == fault.a) continue;
            Value out;
            if (fault.kind == 1 && g == fault.a) continue;
            out = evalGate(model, gate, [&](int k) { return current(gate.in[k]); });
            if (differs(out, good[gate.out], valid)) setFaulty(gate.out, out);
        }
        word detected = 0;
        for (int f : touchedFlops) {
            const Flop& flop = model.flops[f];
            Value pins[6];
            for (int p = 0; p < 5; p++) pins[p] = current(flop.pin[p]);
            pins[FP_Q] = pinValue(flop.pin[FP_Q]);  // the flop holds its own state, not its pin's
            if (f == forcedFlop) {
                int net = flop.pin[forcedPin];
                pins[forcedPin] = (net >= 0 && model.clockNet[net]) ? V0 : stuck;
                if (forcedPin == FP_CLK) pins[forcedPin] = V0;
            }
            Value next = flopNext(flop.edge, type, pins[FP_RB], pins[FP_CLK], pins[FP_SE], pins[FP_SD], pins[FP_D], pins[FP_Q]);
            detected |= detectMask(goodNext[f], next);
        }
        if (type != PT_RESET) {
            for (int p : touchedPos) detected |= detectMask(good[model.pos[p]], current(model.pos[p]));
        }
        return detected & valid;
    }
};

// Fault collapsing by equivalence
struct UnionFind {
    vector<int> parent;
    explicit UnionFind(int n) : parent(n) { iota(parent.begin(), parent.end(), 0); }
    int find(int x) {
        while (parent[x] != x) x = parent[x] = parent[parent[x]];
        return x;
    }
    void unite(int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    }
};

static void collapse(Model& model) {
    UnionFind sets(model.faults.size());
    // faults of each gate's pins, by pin
    map<tuple<int, int, int>, int> byGatePin, byFlopPin;
    for (auto& fault : model.faults) {
        if (fault.kind == 0 && fault.b >= 0 && fault.a >= 0 && model.driverKind[fault.a] == DRV_GATE)
            byGatePin[{model.driverIndex[fault.a], -1, fault.value}] = fault.id;
        else if (fault.kind == 1)
            byGatePin[{fault.a, fault.b, fault.value}] = fault.id;
        else if (fault.kind == 2)
            byFlopPin[{fault.a, fault.b, fault.value}] = fault.id;
    }
    // stems of flop outputs
    map<pair<int, int>, int> flopQ;
    for (auto& fault : model.faults) {
        if (fault.kind == 0 && fault.a >= 0 && model.driverKind[fault.a] == DRV_FF) flopQ[{fault.a, fault.value}] = fault.id;
    }
    // inside a gate: equal faulty functions
    for (int g = 0; g < (int)model.gates.size(); g++) {
        const CellType& type = model.types[model.gates[g].type];
        int n = type.inputs;
        if (n == 0) continue;
        word full = (n == 6) ? ~word(0) : ((word(1) << (1 << n)) - 1);
        map<word, int> seen;
        for (int pin = -1; pin < n; pin++) {
            for (int v = 0; v < 2; v++) {
                auto found = byGatePin.find({g, pin, v});
                if (found == byGatePin.end()) continue;
                word table = 0;
                if (pin < 0) {
                    table = v ? full : 0;
                } else {
                    for (int m = 0; m < (1 << n); m++) {
                        int forced = v ? (m | (1 << pin)) : (m & ~(1 << pin));
                        if ((type.table >> forced) & 1) table |= word(1) << m;
                    }
                }
                auto other = seen.find(table);
                if (other == seen.end()) seen[table] = found->second;
                else sets.unite(other->second, found->second);
            }
        }
    }
    // a net with one load and no other observer: its driver's output and the load's pin
    for (int net = 0; net < model.nets; net++) {
        int loads = model.gateLoads[net].size() + model.flopLoads[net].size() + model.poLoads[net].size();
        if (loads != 1 || model.macroInput[net]) continue;
        for (int v = 0; v < 2; v++) {
            int stem = -1, branch = -1;
            if (model.driverKind[net] == DRV_GATE) {
                auto found = byGatePin.find({model.driverIndex[net], -1, v});
                if (found != byGatePin.end()) stem = found->second;
            } else if (model.driverKind[net] == DRV_FF) {
                auto found = flopQ.find({net, v});
                if (found != flopQ.end()) stem = found->second;
            }
            if (!model.gateLoads[net].empty()) {
                auto found = byGatePin.find({model.gateLoads[net][0].first, model.gateLoads[net][0].second, v});
                if (found != byGatePin.end()) branch = found->second;
            } else if (!model.flopLoads[net].empty()) {
                auto found = byFlopPin.find({model.flopLoads[net][0].first, model.flopLoads[net][0].second, v});
                if (found != byFlopPin.end()) branch = found->second;
            }
            if (stem >= 0 && branch >= 0) sets.unite(stem, branch);
        }
    }
    for (auto& fault : model.faults) fault.rep = sets.find(fault.id);
}

// Net the fault starts at, and whether it is on a clock net
static int faultSiteNet(const Model& model, const Fault& fault) {
    if (fault.kind == 0) return fault.a;
    if (fault.kind == 1) return model.gates[fault.a].in[fault.b];
    return model.flops[fault.a].pin[fault.b];
}

// Structural classes: tied, unused, shadow
struct Structure {
    vector<signed char> constant;  // -1 not constant, else 0/1 under the test-mode constants
    vector<char> observable, reachesMacro, unknownReach;
};

static Structure analyse(const Model& model) {
    Structure s;
    vector<Value> value(model.nets, VX);
    for (int net = 0; net < model.nets; net++) {
        if (model.driverKind[net] == DRV_ZERO) value[net] = V0;
        if (model.driverKind[net] == DRV_ONE) value[net] = V1;
    }
    for (auto& pi : model.pis)
        if (pi.second == ROLE_TEST_MODE) value[pi.first] = V1;
    for (int g : model.order) {
        const Gate& gate = model.gates[g];
        if (gate.out < 0) continue;
        value[gate.out] = evalGate(model, gate, [&](int k) { return gate.in[k] < 0 ? VX : value[gate.in[k]]; });
    }
    s.constant.assign(model.nets, -1);
    for (int net = 0; net < model.nets; net++) {
        if (value[net].one & 1) s.constant[net] = 1;
        if (value[net].zero & 1) s.constant[net] = 0;
    }
    // observability, backwards in level order
    s.observable.assign(model.nets, 0);
    s.reachesMacro.assign(model.nets, 0);
    for (int net = 0; net < model.nets; net++) {
        if (!model.poLoads[net].empty()) s.observable[net] = 1;
        for (auto& load : model.flopLoads[net])
            if (model.flops[load.first].edge != 2) s.observable[net] = 1;
        if (model.macroInput[net]) s.reachesMacro[net] = 1;
    }
    for (int i = model.order.size() - 1; i >= 0; i--) {
        const Gate& gate = model.gates[model.order[i]];
        if (gate.out < 0) continue;
        for (int net : gate.in) {
            if (net < 0) continue;
            s.observable[net] |= s.observable[gate.out];
            s.reachesMacro[net] |= s.reachesMacro[gate.out];
        }
    }
    s.unknownReach.assign(model.nets, 0);
    for (int net = 0; net < model.nets; net++)
        if (model.driverKind[net] == DRV_X || model.driverKind[net] == DRV_NONE) s.unknownReach[net] = 1;
    for (int g : model.order) {
        const Gate& gate = model.gates[g];
        if (gate.out < 0) continue;
        for (int net : gate.in)
            if (net < 0 || s.unknownReach[net]) s.unknownReach[gate.out] = 1;
    }
    return s;
}

// The fault's effect starts on this net (or at a flop pin, net -1 with flop set)
static void faultStart(const Model& model, const Fault& fault, int* net, int* flop) {
    *net = -1;
    *flop = -1;
    if (fault.kind == 0) *net = fault.a;
    else if (fault.kind == 1) *net = model.gates[fault.a].out;
    else *flop = fault.a;
}

// SAT encoding of one fault's cone
struct Encoding {
    vector<vector<int>> clauses;
    int variables = 0;
    vector<pair<int, int>> sourceVariables;  // (source index, variable)
    vector<array<int, 3>> ands;              // (output, a, b) in the order made, for the encoding check
};

struct ConeBuilder {
    const Model& model;
    const Structure& structure;
    vector<unsigned> netMark, gateMark, coneMark;
    vector<pair<int, int>> goodRail, faultyRail;
    vector<unsigned> goodStamp;
    unsigned stamp = 0;
    Encoding* out = nullptr;
    int T = 0;

    ConeBuilder(const Model& m, const Structure& s) : model(m), structure(s) {
        netMark.assign(model.nets, 0);
        coneMark.assign(model.nets, 0);
        goodStamp.assign(model.nets, 0);
        gateMark.assign(model.gates.size(), 0);
        goodRail.assign(model.nets, {0, 0});
        faultyRail.assign(model.nets, {0, 0});
    }

    // literals with constant folding; T is the true literal
    int fresh() { return ++out->variables; }
    void clause(vector<int> literals) { out->clauses.push_back(literals); }
    int andL(int a, int b) {
        if (a == -T || b == -T) return -T;
        if (a == T) return b;
        if (b == T) return a;
        if (a == b) return a;
        if (a == -b) return -T;
        int o = fresh();
        clause({-o, a});
        clause({-o, b});
        clause({o, -a, -b});
        out->ands.push_back({o, a, b});
        return o;
    }
    int orL(int a, int b) { return -andL(-a, -b); }

    typedef pair<int, int> Rail;  // (one, zero)
    Rail rNot(Rail a) { return {a.second, a.first}; }
    Rail rAnd(Rail a, Rail b) { return {andL(a.first, b.first), orL(a.second, b.second)}; }
    Rail rOr(Rail a, Rail b) { return {orL(a.first, b.first), andL(a.second, b.second)}; }
    Rail rXor(Rail a, Rail b) {
        return {orL(andL(a.first, b.second), andL(a.second, b.first)), orL(andL(a.first, b.first), andL(a.second, b.second))};
    }
    Rail rMux(Rail s, Rail a, Rail b) {  // s ? a : b, with the consensus term of the simulator
        return {orL(orL(andL(s.first, a.first), andL(s.second, b.first)), andL(a.first, b.first)),
                orL(orL(andL(s.first, a.second), andL(s.second, b.second)), andL(a.second, b.second))};
    }
    Rail rConst(int v) { return v ? Rail{T, -T} : Rail{-T, T}; }
    Rail rX() { return {-T, -T}; }

    Rail rGate(const CellType& type, const vector<Rail>& ins) {
        vector<Rail> stack;
        for (int op : type.ops) {
            if (op >= 0) {
                stack.push_back(ins[op]);
            } else if (op == OP_NOT) {
                stack.back() = rNot(stack.back());
            } else if (op == OP_ZERO || op == OP_ONE) {
                stack.push_back(rConst(op == OP_ONE));
            } else {
                Rail b = stack.back();
                stack.pop_back();
                Rail a = stack.back();
                stack.pop_back();
                stack.push_back(op == OP_AND ? rAnd(a, b) : op == OP_OR ? rOr(a, b) : rXor(a, b));
            }
        }
        return stack.back();
    }

    // options: the pattern type's constraints, or every role free (relaxRoles), test_mode free,
    // and the macro outputs as free known values (unknownFree) for proofs
    bool build(const Fault& fault, int type, bool relaxRoles, bool freeTestMode, bool unknownFree, Encoding& encoding) {
        stamp++;
        encoding = Encoding();
        out = &encoding;
        T = fresh();
        clause({T});
        int start, startFlop;
        faultStart(model, fault, &start, &startFlop);

        // forward cone
        vector<int> tfoNets, tfoGates;
        if (start >= 0) {
            netMark[start] = stamp;
            tfoNets.push_back(start);
        } else if (fault.kind != 2) {
            return false;
        }
        priority_queue<pair<int, int>, vector<pair<int, int>>, greater<pair<int, int>>> queue;
        auto pushLoads = [&](int net) {
            for (auto& load : model.gateLoads[net]) {
                if (gateMark[load.first] == stamp) continue;
                gateMark[load.first] = stamp;
                queue.push({model.gates[load.first].level, load.first});
            }
        };
        if (fault.kind == 1) gateMark[fault.a] = stamp;
        if (start >= 0) pushLoads(start);
        while (!queue.empty()) {
            int g = queue.top().second;
            queue.pop();
            tfoGates.push_back(g);
            int net = model.gates[g].out;
            if (net < 0 || netMark[net] == stamp) continue;
            netMark[net] = stamp;
            tfoNets.push_back(net);
            pushLoads(net);
        }
        if (fault.kind == 1) tfoGates.insert(tfoGates.begin(), fault.a);

        // observation points
        vector<int> obsFlops, obsPos;
        map<int, int> flops;
        for (int net : tfoNets) {
            for (auto& load : model.flopLoads[net]) flops[load.first] = 1;
            if (type != PT_RESET || relaxRoles)
                for (int p : model.poLoads[net]) obsPos.push_back(p);
        }
        if (startFlop >= 0) flops[startFlop] = 1;
        // A proof counts the flops whose capture the procedure leaves unknown, so that a fault seen
        // only there is untestable by the procedure, not redundant. A one-clock capture observes
        // every chain flop, by the simulator's rule for its edge.
        for (auto& entry : flops) {
            int edge = model.flops[entry.first].edge;
            if (edge == 0 || ((relaxRoles || oneClock(type)) && (edge == 1 || edge == 3)) || (edge == 3 && type == PT_CHAIN))
                obsFlops.push_back(entry.first);
        }
        if (obsFlops.empty() && obsPos.empty()) return false;

        // fan-in of everything used
        vector<int> backlog;
        auto need = [&](int net) {
            if (net < 0 || coneMark[net] == stamp) return;
            coneMark[net] = stamp;
            backlog.push_back(net);
        };
        for (int net : tfoNets) need(net);
        for (int g : tfoGates)
            for (int net : model.gates[g].in) need(net);
        for (int f : obsFlops)
            for (int p = 0; p < 6; p++) need(model.flops[f].pin[p]);
        for (int p : obsPos) need(model.pos[p]);
        for (size_t i = 0; i < backlog.size(); i++) {
            int net = backlog[i];
            if (model.driverKind[net] == DRV_GATE)
                for (int in : model.gates[model.driverIndex[net]].in) need(in);
        }

        // sources, then the good circuit in level order
        vector<int> goodGates;
        for (int net : backlog) {
            Rail rail = rX();
            switch (model.driverKind[net]) {
                case DRV_ZERO: rail = rConst(0); break;
                case DRV_ONE: rail = rConst(1); break;
                case DRV_PI: {
                    Role role = model.pis[model.driverIndex[net]].second;
                    int fixed = 1;
                    bool isFixed;
                    if (role == ROLE_TEST_MODE) isFixed = !freeTestMode;
                    else if (relaxRoles) isFixed = false;
                    else isFixed = fixedInput(model, model.driverIndex[net], type, &fixed);
                    if (isFixed) {
                        rail = rConst(fixed);
                    } else {
                        int v = fresh();
                        rail = {v, -v};
                        encoding.sourceVariables.push_back({model.sourceOfNet[net], v});
                    }
                    break;
                }
                case DRV_FF: {
                    int v = fresh();
                    rail = {v, -v};
                    encoding.sourceVariables.push_back({model.sourceOfNet[net], v});
                    break;
                }
                case DRV_GATE:
                    goodGates.push_back(model.driverIndex[net]);
                    break;
                default:
                    if (unknownFree) {
                        int v = fresh();
                        rail = {v, -v};
                    }
            }
            goodRail[net] = rail;
        }
        if (type == PT_RESET && !relaxRoles) {
            vector<int> asserted;
            for (int net : backlog)
                if (model.driverKind[net] == DRV_PI && model.pis[model.driverIndex[net]].second == ROLE_RESET)
                    asserted.push_back(-goodRail[net].first);
            if (!asserted.empty()) clause(asserted);
        }
        sort(goodGates.begin(), goodGates.end(),
             [&](int a, int b) { return model.gates[a].level < model.gates[b].level; });
        auto good = [&](int net) { return net < 0 ? rX() : goodRail[net]; };
        for (int g : goodGates) {
            const Gate& gate = model.gates[g];
            vector<Rail> ins;
            for (int net : gate.in) ins.push_back(good(net));
            goodRail[gate.out] = rGate(model.types[gate.type], ins);
        }

        // faulty copy
        Rail stuck = rConst(fault.value);
        auto faulty = [&](int net) { return (net >= 0 && netMark[net] == stamp) ? faultyRail[net] : good(net); };
        if (fault.kind == 0) faultyRail[fault.a] = model.clockNet[fault.a] ? rConst(0) : stuck;
        for (int g : tfoGates) {
            const Gate& gate = model.gates[g];
            if (gate.out < 0) continue;
            if (fault.kind == 0 && gate.out == fault.a) continue;
            vector<Rail> ins;
            for (int k = 0; k < (int)gate.in.size(); k++) {
                int net = gate.in[k];
                if (fault.kind == 1 && g == fault.a && k == fault.b)
                    ins.push_back((net >= 0 && model.clockNet[net]) ? rConst(0) : stuck);
                else
                    ins.push_back(faulty(net));
            }
            faultyRail[gate.out] = rGate(model.types[gate.type], ins);
        }

        // observation: a known difference
        vector<int> differences;
        auto difference = [&](Rail g, Rail f) {
            int a = andL(g.first, f.second), b = andL(g.second, f.first);
            int d = orL(a, b);
            if (d != -T) differences.push_back(d);
        };
        for (int f : obsFlops) {
            const Flop& flop = model.flops[f];
            Rail pins[2][6];
            for (int p = 0; p < 6; p++) {
                pins[0][p] = good(flop.pin[p]);
                pins[1][p] = p == FP_Q ? pins[0][p] : faulty(flop.pin[p]);
            }
            if (fault.kind == 2 && f == fault.a) {
                int net = flop.pin[fault.b];
                pins[1][fault.b] = (fault.b == FP_CLK || (net >= 0 && model.clockNet[net])) ? rConst(0) : stuck;
            }
            bool chainOnly = !relaxRoles && flop.edge == 3 && type == PT_CHAIN;
            bool holdOrUnknown = !relaxRoles && !chainOnly && (flop.edge == 1 || (flop.edge == 3 && !oneClock(type)));
            Rail next[2];
            for (int c = 0; c < 2; c++) {
                Rail* p = pins[c];
                if (chainOnly)
                    next[c] = rAnd(p[FP_RB], rMux(p[FP_CLK], rMux(p[FP_SE], p[FP_SD], rX()), p[FP_Q]));
                else if (holdOrUnknown)
                    next[c] = rAnd(p[FP_RB], Rail{andL(p[FP_CLK].second, p[FP_Q].first), andL(p[FP_CLK].second, p[FP_Q].second)});
                else
                    next[c] = rAnd(p[FP_RB], rMux(p[FP_CLK], rMux(p[FP_SE], p[FP_SD], p[FP_D]), p[FP_Q]));
            }
            difference(next[0], next[1]);
        }
        for (int p : obsPos) difference(good(model.pos[p]), faulty(model.pos[p]));
        if (differences.empty()) differences.push_back(-T);
        clause(differences);
        out = nullptr;
        return true;
    }
};

// One SAT run through the solver program, with a conflict limit so that every run gives the same
// answer on every machine: 1 satisfiable, 0 unsatisfiable, -1 no answer within the limit
static long conflictLimit = 200000;

static int solve(const Encoding& encoding, const string& file, const string& solver, vector<int>& model) {
    {
        FILE* out = fopen(file.c_str(), "w");
        if (!out) die("can't write " + file);
        fprintf(out, "p cnf %d %zu\n", encoding.variables, encoding.clauses.size());
        for (auto& clause : encoding.clauses) {
            for (int literal : clause) fprintf(out, "%d ", literal);
            fprintf(out, "0\n");
        }
        fclose(out);
    }
    string command = solver + " -dimacs sat.max_conflicts=" + to_string(conflictLimit) + " " + file + " 2>&1";
    FILE* pipe = popen(command.c_str(), "r");
    if (!pipe) die("can't run the SAT solver");
    string text;
    char buffer[65536];
    size_t got;
    while ((got = fread(buffer, 1, sizeof buffer, pipe)) > 0) text.append(buffer, got);
    int status = pclose(pipe);
    remove(file.c_str());
    istringstream lines(text);
    string mark, answer;
    lines >> mark >> answer;
    if (status != 0 || mark != "s") die("the SAT solver failed: " + text.substr(0, 200));
    if (answer == "UNSATISFIABLE") return 0;
    if (answer == "UNKNOWN") return -1;
    if (answer != "SATISFIABLE") die("unreadable SAT answer: " + answer);
    model.assign(encoding.variables + 1, 0);
    string token;
    while (lines >> token) {
        if (token == "v") continue;
        int literal = atoi(token.c_str());
        if (literal == 0) break;
        if (abs(literal) <= encoding.variables) model[abs(literal)] = literal > 0 ? 1 : -1;
    }
    return 1;
}

// Patterns of a block in which the encoding's difference clause holds, with the block's values on
// the sources; every other variable is the output of an AND made after its inputs.
static word differenceMask(const Encoding& encoding, const Block& block) {
    vector<word> value(encoding.variables + 1, 0);
    value[1] = ~word(0);  // the true literal, made first
    for (auto& sv : encoding.sourceVariables) value[sv.second] = block.source[sv.first];
    auto literal = [&](int l) { return l > 0 ? value[l] : ~value[-l]; };
    for (auto& gate : encoding.ands) value[gate[0]] = literal(gate[1]) & literal(gate[2]);
    word any = 0;
    for (int l : encoding.clauses.back()) any |= literal(l);
    return any;
}

// Cubes: care bits of one deterministic pattern
struct Cube {
    int type;
    vector<pair<int, int>> bits;  // (source, value)
    int fault;
};

struct Engine {
    Model& model;
    Structure structure;
    vector<int> status;       // per fault (representatives carry it)
    vector<int> detectedBy;   // pattern index
    vector<string> proof;
    vector<Block> blocks;     // kept patterns, in order
    Random random;
    int threads;
    string solver, scratch;
    vector<string> cellLines;

    Engine(Model& m, word seed, int t, string s, string w)
        : model(m), random(seed), threads(t), solver(s), scratch(w) {
        status.assign(model.faults.size(), FC_UNTRIED);
        detectedBy.assign(model.faults.size(), -1);
        proof.assign(model.faults.size(), "");
    }

    vector<int> representatives() const {
        vector<int> reps;
        for (auto& fault : model.faults)
            if (fault.rep == fault.id) reps.push_back(fault.id);
        return reps;
    }

    void classifyStructure() {
        structure = analyse(model);
        for (int id : representatives()) {
            const Fault& fault = model.faults[id];
            int site = faultSiteNet(model, fault);
            if (site >= 0 && structure.constant[site] == fault.value && !model.clockNet[site]) {
                status[id] = FC_TIED;
                proof[id] = "net constant " + to_string(fault.value) + " from tie cells and test_mode = 1";
                continue;
            }
            int start, flop;
            faultStart(model, fault, &start, &flop);
            bool observable = false, macro = false;
            if (start >= 0) {
                observable = structure.observable[start];
                macro = structure.reachesMacro[start];
            } else if (flop >= 0) {
                observable = model.flops[flop].edge != 2;
            }
            if (!observable) {
                status[id] = macro ? FC_SHADOW : FC_UNUSED;
                proof[id] = macro ? "every path from the site ends at a macro input"
                                  : "no path from the site to an output or a chain flop";
            }
        }
    }

    Block randomBlock(int type) { return randomBlock(type, random); }

    Block randomBlock(int type, Random& numbers) {
        Block block;
        block.type = type;
        block.count = 64;
        block.source.resize(model.sources.size());
        for (size_t s = 0; s < model.sources.size(); s++) {
            int source = model.sources[s];
            word bits = numbers.next();
            if (source >= 0) {
                int fixed;
                if (fixedInput(model, source, type, &fixed)) bits = fixed ? ~word(0) : 0;
            }
            block.source[s] = bits;
        }
        if (type == PT_RESET) assertSomeReset(block, vector<signed char>());
        return block;
    }

    // A reset pattern asserts at least one reset port; where a pattern asserts none, the first
    // port that its care bits leave free is asserted
    void assertSomeReset(Block& block, const vector<signed char>& care, int bit = -1) {
        for (int b = 0; b < 64; b++) {
            if (bit >= 0 && b != bit) continue;
            bool asserted = false;
            int free = -1;
            for (size_t s = 0; s < model.sources.size(); s++) {
                int source = model.sources[s];
                if (source < 0 || model.pis[source].second != ROLE_RESET) continue;
                if (!((block.source[s] >> b) & 1)) asserted = true;
                if (free < 0 && (care.empty() || care[s] < 0)) free = s;
            }
            if (!asserted && free >= 0) block.source[free] &= ~(word(1) << b);
        }
    }

    // Detection masks of a block for the listed faults that pass the filter, over the threads
    template <class Filter>
    vector<word> detectAll(const Block& block, const vector<int>& faults, Filter wanted) {
        vector<word> masks(faults.size(), 0);
        atomic<size_t> next(0);
        auto worker = [&]() {
            Simulator local(model);
            local.simulate(block);
            size_t i;
            while ((i = next.fetch_add(1)) < faults.size())
                if (wanted(faults[i])) masks[i] = local.detect(model.faults[faults[i]]);
        };
        vector<thread> pool;
        for (int t = 0; t < threads; t++) pool.emplace_back(worker);
        for (auto& t : pool) t.join();
        return masks;
    }

    // Fault-simulates a block against every open fault; keeps the patterns that detect first
    int simulateBlock(Block& block, bool keepUseful) {
        word useful = 0;
        vector<int> reps = representatives();
        vector<word> masks = detectAll(block, reps, [&](int id) {
            return status[id] == FC_UNTRIED || status[id] == FC_ABORTED || status[id] == FC_PROCEDURE;
        });
        for (size_t i = 0; i < reps.size(); i++) {
            if (!masks[i]) continue;
            useful |= masks[i] & (~masks[i] + 1);  // lowest pattern
        }
        if (!useful && keepUseful) return 0;
        // keep only useful patterns, packed
        Block kept;
        kept.type = block.type;
        vector<int> slot(64, -1);
        int count = 0;
        for (int b = 0; b < block.count; b++)
            if (!keepUseful || ((useful >> b) & 1)) slot[b] = count++;
        kept.count = count;
        kept.source.assign(model.sources.size(), 0);
        for (size_t s = 0; s < model.sources.size(); s++) {
            word bits = 0;
            for (int b = 0; b < 64; b++)
                if (slot[b] >= 0 && ((block.source[s] >> b) & 1)) bits |= word(1) << slot[b];
            kept.source[s] = bits;
        }
        int base = patternCount();
        int newly = 0;
        for (size_t i = 0; i < reps.size(); i++) {
            if (!masks[i]) continue;
            int first = __builtin_ctzll(masks[i]);
            int id = reps[i];
            // the first useful pattern of this fault among those kept
            word m = masks[i];
            int chosen = -1;
            while (m) {
                int b = __builtin_ctzll(m);
                if (slot[b] >= 0) {
                    chosen = slot[b];
                    break;
                }
                m &= m - 1;
            }
            (void)first;
            if (chosen < 0) continue;
            status[id] = FC_DETECTED;
            detectedBy[id] = base + chosen;
            newly++;
        }
        block = kept;
        blocks.push_back(kept);
        return newly;
    }

    int patternCount() const {
        int n = 0;
        for (auto& block : blocks) n += block.count;
        return n;
    }

    int openCount() const {
        int n = 0;
        for (int id : representatives())
            if (status[id] == FC_UNTRIED) n++;
        return n;
    }

    void randomPhase(int captureBlocks, int chainBlocks, int resetBlocks) {
        for (int i = 0; i < chainBlocks; i++) {
            Block block = randomBlock(PT_CHAIN);
            int n = simulateBlock(block, true);
            fprintf(stderr, "random chain block %d: %d detected, %d open, %d patterns\n", i, n, openCount(), patternCount());
        }
        for (int i = 0; i < resetBlocks; i++) {
            Block block = randomBlock(PT_RESET);
            int n = simulateBlock(block, true);
            fprintf(stderr, "random reset block %d: %d detected, %d open, %d patterns\n", i, n, openCount(), patternCount());
        }
        int quiet = 0;
        for (int i = 0; i < captureBlocks && quiet < 8; i++) {
            Block block = randomBlock(PT_CAPTURE);
            int n = simulateBlock(block, true);
            quiet = n ? 0 : quiet + 1;
            if (i % 8 == 0 || !n) fprintf(stderr, "random capture block %d: %d detected, %d open, %d patterns\n", i, n, openCount(), patternCount());
        }
    }

    // SAT for one fault: a cube, or a proof
    struct Outcome {
        int result;  // 1 cube, 0 untestable in every type, -1 solver trouble
        Cube cube;
        string note;
        int untestableClass;
    };

    Outcome target(ConeBuilder& builder, int id, int worker) {
        Outcome outcome;
        outcome.result = 0;
        const Fault& fault = model.faults[id];
        string file = scratch + "/fault" + to_string(worker) + ".cnf";
        for (int type : {PT_CAPTURE, PT_RESET, PT_CHAIN}) {
            Encoding encoding;
            if (!builder.build(fault, type, false, false, false, encoding)) continue;
            vector<int> assignment;
            int r = solve(encoding, file, solver, assignment);
            if (r < 0) {
                outcome.result = -1;
                outcome.note = "no SAT answer within the conflict limit";
                return outcome;
            }
            if (r == 1) {
                outcome.result = 1;
                outcome.cube.type = type;
                outcome.cube.fault = id;
                for (auto& sv : encoding.sourceVariables)
                    outcome.cube.bits.push_back({sv.first, assignment[sv.second] > 0 ? 1 : 0});
                return outcome;
            }
        }
        // untestable under the procedure: which kind
        Encoding encoding;
        vector<int> assignment;
        if (!builder.build(fault, PT_CAPTURE, true, true, true, encoding)) {
            outcome.untestableClass = FC_REDUNDANT;
            outcome.note = "no observation point in the cone";
            return outcome;
        }
        int r = solve(encoding, file, solver, assignment);
        if (r < 0) {
            outcome.result = -1;
            return outcome;
        }
        if (r == 0) {
            outcome.untestableClass = FC_REDUNDANT;
            outcome.note = "unsatisfiable with every input free, test_mode and the macro outputs included";
            return outcome;
        }
        builder.build(fault, PT_CAPTURE, true, false, true, encoding);
        r = solve(encoding, file, solver, assignment);
        if (r < 0) {
            outcome.result = -1;
            return outcome;
        }
        if (r == 0) {
            outcome.untestableClass = FC_BLOCKED;
            outcome.note = "unsatisfiable with test_mode = 1 and every other input free; satisfiable with test_mode free";
            return outcome;
        }
        outcome.untestableClass = FC_PROCEDURE;
        outcome.note = "detectable only with a macro output known or with inputs the capture procedure never applies together";
        return outcome;
    }

    void deterministicPhase(int batch) {
        vector<int> reps = representatives();
        int round = 0;
        while (true) {
            vector<int> open;
            for (int id : reps)
                if (status[id] == FC_UNTRIED) open.push_back(id);
            if (open.empty()) break;
            if ((int)open.size() > batch) open.resize(batch);
            vector<Outcome> outcomes(open.size());
            atomic<size_t> next(0);
            auto worker = [&](int w) {
                ConeBuilder builder(model, structure);
                size_t i;
                while ((i = next.fetch_add(1)) < open.size()) outcomes[i] = target(builder, open[i], w);
            };
            vector<thread> pool;
            for (int t = 0; t < threads; t++) pool.emplace_back(worker, t);
            for (auto& t : pool) t.join();
            // merge the cubes into patterns of their type
            vector<Cube> cubes;
            int proved = 0, trouble = 0;
            for (size_t i = 0; i < open.size(); i++) {
                int id = open[i];
                auto& outcome = outcomes[i];
                if (outcome.result == 1) {
                    cubes.push_back(outcome.cube);
                    status[id] = FC_ABORTED;  // until a pattern detects it
                    proof[id] = "SAT pattern did not detect it in simulation";
                } else if (outcome.result == 0) {
                    status[id] = outcome.untestableClass;
                    proof[id] = outcome.note;
                    proved++;
                } else {
                    status[id] = FC_ABORTED;
                    proof[id] = "no SAT answer within the conflict limit";
                    trouble++;
                }
            }
            int detected = mergeAndSimulate(cubes);
            round++;
            fprintf(stderr, "deterministic round %d: %zu targeted, %zu cubes, %d proved untestable, %d solver failures, "
                    "%d detected, %d open, %d patterns\n", round, open.size(), cubes.size(), proved, trouble, detected,
                    openCount(), patternCount());
        }
    }

    // One-clock captures, for the faults that the all-clock procedure leaves
    bool leftOpen(int id) const { return status[id] == FC_PROCEDURE || status[id] == FC_ABORTED; }

    int openOneClock() const {
        int n = 0;
        for (int id : representatives())
            if (leftOpen(id)) n++;
        return n;
    }

    Outcome targetOneClock(ConeBuilder& builder, int id, int worker) {
        Outcome outcome;
        outcome.result = 0;
        const Fault& fault = model.faults[id];
        string file = scratch + "/fault" + to_string(worker) + ".cnf";
        bool unanswered = false;
        for (int type : ONE_CLOCK_TYPES) {
            Encoding encoding;
            if (!builder.build(fault, type, false, false, false, encoding)) continue;
            vector<int> assignment;
            int r = solve(encoding, file, solver, assignment);
            if (r < 0) {
                unanswered = true;
                continue;
            }
            if (r == 1) {
                outcome.result = 1;
                outcome.cube.type = type;
                outcome.cube.fault = id;
                for (auto& sv : encoding.sourceVariables)
                    outcome.cube.bits.push_back({sv.first, assignment[sv.second] > 0 ? 1 : 0});
                return outcome;
            }
        }
        if (unanswered) {
            outcome.result = -1;
            outcome.note = "no SAT answer within the conflict limit in a one-clock capture";
        }
        return outcome;
    }

    void oneClockPhase(int randomBlocks, int batch) {
        for (int type : ONE_CLOCK_TYPES) {
            int quiet = 0;
            for (int i = 0; i < randomBlocks && quiet < 4; i++) {
                Block block = randomBlock(type);
                int n = simulateBlock(block, true);
                quiet = n ? 0 : quiet + 1;
                fprintf(stderr, "random %s block %d: %d detected, %d left, %d patterns\n", TYPE_NAMES[type], i, n,
                        openOneClock(), patternCount());
            }
        }
        vector<int> targets;
        for (int id : representatives())
            if (leftOpen(id)) targets.push_back(id);
        for (size_t start = 0; start < targets.size(); start += batch) {
            vector<int> open;
            for (size_t i = start; i < targets.size() && i < start + batch; i++)
                if (leftOpen(targets[i])) open.push_back(targets[i]);
            vector<Outcome> outcomes(open.size());
            atomic<size_t> next(0);
            auto worker = [&](int w) {
                ConeBuilder builder(model, structure);
                size_t i;
                while ((i = next.fetch_add(1)) < open.size()) outcomes[i] = targetOneClock(builder, open[i], w);
            };
            vector<thread> pool;
            for (int t = 0; t < threads; t++) pool.emplace_back(worker, t);
            for (auto& t : pool) t.join();
            vector<Cube> cubes;
            int proved = 0, trouble = 0;
            for (size_t i = 0; i < open.size(); i++) {
                int id = open[i];
                auto& outcome = outcomes[i];
                if (outcome.result == 1) {
                    cubes.push_back(outcome.cube);
                    status[id] = FC_ABORTED;
                    proof[id] = "one-clock SAT pattern did not detect it in simulation";
                } else if (outcome.result == 0) {
                    if (status[id] == FC_PROCEDURE)
                        proof[id] = "unsatisfiable in every procedure (all-clock and one-clock captures, reset, chain test); "
                                    "detectable only with a macro output known or with inputs no procedure applies together";
                    else
                        proof[id] += "; unsatisfiable in the one-clock captures";
                    proved++;
                } else {
                    status[id] = FC_ABORTED;
                    proof[id] = outcome.note;
                    trouble++;
                }
            }
            int detected = mergeAndSimulate(cubes);
            fprintf(stderr, "one-clock round %zu: %zu targeted, %zu cubes, %d unsatisfiable, %d solver failures, "
                    "%d detected, %d left, %d patterns\n", start / batch + 1, open.size(), cubes.size(), proved, trouble,
                    detected, openOneClock(), patternCount());
        }
    }

    int mergeAndSimulate(const vector<Cube>& cubes) {
        int detected = 0;
        for (int type = 0; type < PT_TYPES; type++) {
            vector<vector<signed char>> patterns;
            for (auto& cube : cubes) {
                if (cube.type != type) continue;
                bool placed = false;
                for (auto& pattern : patterns) {
                    bool fits = true;
                    for (auto& bit : cube.bits)
                        if (pattern[bit.first] >= 0 && pattern[bit.first] != bit.second) {
                            fits = false;
                            break;
                        }
                    if (!fits) continue;
                    for (auto& bit : cube.bits) pattern[bit.first] = bit.second;
                    placed = true;
                    break;
                }
                if (!placed) {
                    patterns.emplace_back(model.sources.size(), -1);
                    for (auto& bit : cube.bits) patterns.back()[bit.first] = bit.second;
                }
            }
            for (size_t start = 0; start < patterns.size(); start += 64) {
                Block block = randomBlock(type);
                block.count = min<size_t>(64, patterns.size() - start);
                for (int b = 0; b < block.count; b++) {
                    auto& pattern = patterns[start + b];
                    for (size_t s = 0; s < model.sources.size(); s++) {
                        if (pattern[s] < 0) continue;
                        if (pattern[s]) block.source[s] |= word(1) << b;
                        else block.source[s] &= ~(word(1) << b);
                    }
                    if (type == PT_RESET) assertSomeReset(block, pattern, b);
                }
                // aborted faults are simulated again too
                detected += simulateBlock(block, true);
            }
        }
        return detected;
    }

    // Reverse-order compaction of the blocks from first on, then the final grading of every block
    // from scratch in forward order. The blocks before first stay as they are, and the faults that
    // they detect take no part in the compaction.
    void finish(size_t first) {
        vector<Block> all(blocks.begin() + first, blocks.end());
        vector<int> reps = representatives();
        auto gradeable = [&](int id) {
            return status[id] == FC_DETECTED || status[id] == FC_ABORTED || status[id] == FC_UNTRIED ||
                   status[id] == FC_PROCEDURE;
        };
        int before = 0;
        for (size_t b = 0; b < first; b++) before += blocks[b].count;
        // reverse order: keep a pattern only if it detects a fault no later pattern detects
        vector<char> done(model.faults.size(), 0);
        for (int id : reps)
            if (status[id] == FC_DETECTED && detectedBy[id] >= 0 && detectedBy[id] < before) done[id] = 1;
        vector<Block> reversed;
        for (int b = all.size() - 1; b >= 0; b--) {
            Block& block = all[b];
            vector<word> masks = detectAll(block, reps, [&](int id) { return !done[id] && status[id] == FC_DETECTED; });
            // walk patterns from last to first inside the block
            word keep = 0;
            for (int p = block.count - 1; p >= 0; p--) {
                bool useful = false;
                for (size_t i = 0; i < reps.size(); i++) {
                    if (done[reps[i]] || !((masks[i] >> p) & 1)) continue;
                    done[reps[i]] = 1;
                    useful = true;
                }
                if (useful) keep |= word(1) << p;
            }
            Block kept;
            kept.type = block.type;
            kept.source.assign(model.sources.size(), 0);
            int count = 0;
            for (int p = 0; p < block.count; p++) {
                if (!((keep >> p) & 1)) continue;
                for (size_t s = 0; s < model.sources.size(); s++)
                    if ((block.source[s] >> p) & 1) kept.source[s] |= word(1) << count;
                count++;
            }
            kept.count = count;
            if (count) reversed.push_back(kept);
        }
        reverse(reversed.begin(), reversed.end());
        reversed.insert(reversed.begin(), blocks.begin(), blocks.begin() + first);
        // final grading, every pattern, every fault that simulation could detect
        blocks.clear();
        for (int id : reps)
            if (gradeable(id)) {
                if (status[id] == FC_DETECTED) status[id] = FC_UNTRIED;
                detectedBy[id] = -1;
            }
        int base = 0;
        for (auto& block : reversed) {
            vector<word> masks = detectAll(block, reps, [&](int id) { return gradeable(id) && status[id] != FC_DETECTED; });
            for (size_t i = 0; i < reps.size(); i++) {
                if (!masks[i]) continue;
                int id = reps[i];
                if (status[id] == FC_DETECTED) continue;
                status[id] = FC_DETECTED;
                detectedBy[id] = base + __builtin_ctzll(masks[i]);
                proof[id] = "";
            }
            base += block.count;
            blocks.push_back(block);
        }
        for (int id : reps)
            if (status[id] == FC_UNTRIED) {
                status[id] = FC_ABORTED;
                proof[id] = "no pattern detects it";
            }
    }

    // Encoding check
    // For a sample of open faults and one random block of each type, the cone's difference clause
    // must hold in exactly the patterns that the simulator finds the fault in. The all-clock
    // types observe the rising-edge flops alone in the encoding, so there it need only imply the
    // simulator's detection. The block comes from a generator of its own, so that the pattern
    // stream is the same with the check as without it.
    void checkEncoding(int sample) {
        vector<int> open, faults;
        for (int id : representatives())
            if (status[id] == FC_UNTRIED) open.push_back(id);
        size_t step = max<size_t>(1, open.size() / max(sample, 1));
        for (size_t i = 0; i < open.size() && (int)faults.size() < sample; i += step) faults.push_back(open[i]);
        Random numbers(0x5EED);
        vector<Block> typeBlocks;
        for (int type = 0; type < PT_TYPES; type++) typeBlocks.push_back(randomBlock(type, numbers));

        atomic<size_t> next(0);
        atomic<long> checked(0), detections(0), disagreements(0);
        mutex lock;
        string example;
        auto worker = [&]() {
            ConeBuilder builder(model, structure);
            vector<unique_ptr<Simulator>> simulators;
            for (auto& block : typeBlocks) {
                simulators.emplace_back(new Simulator(model));
                simulators.back()->simulate(block);
            }
            size_t i;
            while ((i = next.fetch_add(1)) < faults.size()) {
                const Fault& fault = model.faults[faults[i]];
                for (int type = 0; type < PT_TYPES; type++) {
                    Encoding encoding;
                    word encoded = 0;
                    if (builder.build(fault, type, false, false, false, encoding))
                        encoded = differenceMask(encoding, typeBlocks[type]) & simulators[type]->valid;
                    word simulated = simulators[type]->detect(fault);
                    bool agree = oneClock(type) ? encoded == simulated : (encoded & ~simulated) == 0;
                    checked++;
                    detections += __builtin_popcountll(simulated);
                    if (!agree) {
                        disagreements++;
                        lock_guard<mutex> guard(lock);
                        if (example.empty())
                            example = "fault " + to_string(fault.id) + " in a " + TYPE_NAMES[type] + " block";
                    }
                }
            }
        };
        vector<thread> pool;
        for (int t = 0; t < threads; t++) pool.emplace_back(worker);
        for (auto& t : pool) t.join();
        fprintf(stderr, "encoding check: %zu faults in a block of each of %d types, %ld detections, %ld disagreements\n",
                faults.size(), (int)PT_TYPES, (long)detections, (long)disagreements);
        if (faults.empty()) die("encoding check: no open fault to check");
        if (disagreements) die("encoding check: the SAT encoding and the simulator disagree, first on " + example);
    }

    // Output
    void writePatterns(const string& path, const string& header) {
        FILE* out = fopen(path.c_str(), "w");
        if (!out) die("can't write " + path);
        fprintf(out, "# generated by atpg/engine.cpp (%s)\n", header.c_str());
        fprintf(out, "pis");
        for (auto& name : model.piNames) fprintf(out, " %s", name.c_str());
        fprintf(out, "\npos");
        for (auto& name : model.poNames) fprintf(out, " %s", name.c_str());
        fprintf(out, "\n");
        for (size_t c = 0; c < model.chains.size(); c++) {
            auto& chain = model.chains[c];
            fprintf(out, "chain %zu %s %s %zu\n", c, chain.in.c_str(), chain.out.c_str(), chain.cells.size());
        }
        for (auto& line : cellLines) fprintf(out, "%s\n", line.c_str());
        int index = 0;
        for (auto& block : blocks) {
            Simulator sim(model);
            sim.simulate(block);
            for (int b = 0; b < block.count; b++) {
                fprintf(out, "pattern %d %s\npi ", index++, TYPE_NAMES[block.type]);
                for (auto& pi : model.pis) {
                    Value v = sim.good[pi.first];
                    fputc((v.one >> b) & 1 ? '1' : '0', out);
                }
                fputc('\n', out);
                for (size_t c = 0; c < model.chains.size(); c++) {
                    fprintf(out, "load %zu ", c);
                    for (int f : model.chains[c].cells) {
                        Value v = sim.good[model.flops[f].pin[FP_Q]];
                        fputc((v.one >> b) & 1 ? '1' : '0', out);
                    }
                    fputc('\n', out);
                }
                fprintf(out, "po ");
                for (int net : model.pos) {
                    Value v = sim.good[net];
                    char c = block.type == PT_RESET ? 'X' : ((v.one >> b) & 1) ? '1' : ((v.zero >> b) & 1) ? '0' : 'X';
                    fputc(c, out);
                }
                fputc('\n', out);
                for (size_t c = 0; c < model.chains.size(); c++) {
                    fprintf(out, "unload %zu ", c);
                    for (int f : model.chains[c].cells) {
                        Value v = sim.goodNext[f];
                        fputc(((v.one >> b) & 1) ? '1' : ((v.zero >> b) & 1) ? '0' : 'X', out);
                    }
                    fputc('\n', out);
                }
                fprintf(out, "end\n");
            }
        }
        fclose(out);
    }

    void writeFaults(const string& path) {
        FILE* out = fopen(path.c_str(), "w");
        if (!out) die("can't write " + path);
        fprintf(out, "# generated by atpg/engine.cpp: fault value representative class pattern proof\n");
        for (auto& fault : model.faults) {
            int rep = fault.rep;
            fprintf(out, "%d %d %d %s %d %s\n", fault.id, fault.value, rep, CLASS_NAMES[status[rep]], detectedBy[rep],
                    proof[rep].c_str());
        }
        fclose(out);
    }
};

// X analysis of a pattern file
// Every pattern is simulated again from its inputs and loads; the file's expected values must be
// the model's, and every flop captured as X and every output compared as X is given its reason.
enum XReason { XR_MACRO, XR_FALLING, XR_CROSSING, XR_HELD_SYNC, XR_GATE_ENABLE, XR_TAP, XR_OTHER, XR_REASONS };
static const char* X_REASONS[] = {"macro output", "tdo flop on the falling edge", "crossing register in an all-clock capture",
                                  "held domain's synchronizer", "clock-gate enable (from a macro output)", "TAP",
                                  "anything else"};
static const bool X_ALLOWED[] = {true, true, true, false, true, false, false};

struct XPoint {
    int patterns[XR_REASONS] = {0};
    set<string> origins;
};

struct PatternRecord {
    int index, type;
    string pi, po;
    vector<string> load, unload;
};

static int xFail(const string& message) {
    printf("X ANALYSIS FAIL: %s\n", message.c_str());
    return 1;
}

static int xAnalysis(int argc, char** argv) {
    if (argc != 5) die("usage: engine --x-analysis MODEL PATTERNS NAMES");
    string patternsPath = argv[3];
    Model model = readModel(argv[2]);
    const int gateType = [&]() {
        for (size_t t = 0; t < model.types.size(); t++)
            if (model.types[t].name == "_clock_gate") return (int)t;
        return -1;
    }();
    vector<string> netNames(model.nets);
    {
        ifstream file(argv[4]);
        if (!file) return xFail(string("can't read ") + argv[4]);
        string line;
        while (getline(file, line)) {
            if (line.empty() || line[0] == '#') continue;
            istringstream fields(line);
            int id;
            string name;
            if (!(fields >> id >> name) || id < 0 || id >= model.nets) return xFail("bad name line: " + line);
            netNames[id] = name;
        }
    }

    // pattern file
    ifstream file(patternsPath);
    if (!file) return xFail("can't read " + patternsPath);
    vector<PatternRecord> records;
    vector<string> flopNames(model.flops.size());
    vector<int> piColumn, poColumn;  // the file's column of each model port
    PatternRecord current;
    bool inside = false;
    string line;
    int number = 0;
    auto where = [&]() { return patternsPath + ":" + to_string(number) + ": "; };
    auto bits = [](const string& text, const char* allowed, size_t length) {
        return text.size() == length && text.find_first_not_of(allowed) == string::npos;
    };
    while (getline(file, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        istringstream fields(line);
        string key;
        fields >> key;
        vector<string> words;
        string word_;
        while (fields >> word_) words.push_back(word_);
        if (key == "pis" || key == "pos") {
            const vector<string>& names = key == "pis" ? model.piNames : model.poNames;
            vector<int>& column = key == "pis" ? piColumn : poColumn;
            if (words.size() != names.size()) return xFail(where() + key + " differ from the model's ports");
            for (auto& name : names) {
                auto found = find(words.begin(), words.end(), name);
                if (found == words.end()) return xFail(where() + key + " lack " + name);
                column.push_back(found - words.begin());
            }
        } else if (key == "chain") {
            size_t c = words.empty() ? model.chains.size() : strtoul(words[0].c_str(), nullptr, 10);
            if (words.size() != 4 || c >= model.chains.size() || words[1] != model.chains[c].in ||
                words[2] != model.chains[c].out || words[3] != to_string(model.chains[c].cells.size()))
                return xFail(where() + "chain differs from the model's");
        } else if (key == "cell") {
            size_t c = words.size() == 4 ? strtoul(words[0].c_str(), nullptr, 10) : model.chains.size();
            size_t k = words.size() == 4 ? strtoul(words[1].c_str(), nullptr, 10) : 0;
            if (c >= model.chains.size() || k >= model.chains[c].cells.size()) return xFail(where() + "unreadable cell line");
            int f = model.chains[c].cells[k];
            if (words[3] != to_string(model.flops[f].edge == 1)) return xFail(where() + "edge differs from the model's");
            flopNames[f] = words[2];
        } else if (key == "pattern") {
            if (inside || words.size() != 2) return xFail(where() + "unreadable pattern line");
            current = PatternRecord();
            current.index = atoi(words[0].c_str());
            current.type = -1;
            for (int t = 0; t < PT_TYPES; t++)
                if (words[1] == TYPE_NAMES[t]) current.type = t;
            if (current.type < 0) return xFail(where() + "unknown pattern type " + words[1]);
            if (piColumn.empty() || poColumn.empty()) return xFail(where() + "pattern before the pis and pos lines");
            current.load.assign(model.chains.size(), "");
            current.unload.assign(model.chains.size(), "");
            inside = true;
        } else if (key == "pi" || key == "po") {
            if (!inside || words.size() != 1) return xFail(where() + "unreadable " + key + " line");
            if (key == "pi" && !bits(words[0], "01", model.pis.size())) return xFail(where() + "bad pi string");
            if (key == "po" && !bits(words[0], "01X", model.pos.size())) return xFail(where() + "bad po string");
            (key == "pi" ? current.pi : current.po) = words[0];
        } else if (key == "load" || key == "unload") {
            size_t c = words.size() == 2 ? strtoul(words[0].c_str(), nullptr, 10) : model.chains.size();
            if (!inside || c >= model.chains.size()) return xFail(where() + "unreadable " + key + " line");
            if (!bits(words[1], key == "load" ? "01" : "01X", model.chains[c].cells.size()))
                return xFail(where() + "bad " + key + " string of chain " + to_string(c));
            (key == "load" ? current.load : current.unload)[c] = words[1];
        } else if (key == "end") {
            if (!inside || current.pi.empty() || current.po.empty()) return xFail(where() + "incomplete pattern");
            for (size_t c = 0; c < model.chains.size(); c++)
                if (current.load[c].empty() || current.unload[c].empty()) return xFail(where() + "incomplete pattern");
            records.push_back(current);
            inside = false;
        } else {
            return xFail(where() + "unreadable line");
        }
    }
    if (inside) return xFail(patternsPath + ": the last pattern has no end");
    if (records.empty()) return xFail(patternsPath + ": no pattern");
    for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].edge != 2 && flopNames[f].empty()) return xFail("chain flop " + to_string(f) + " has no cell line");

    // simulation, a block for each run of one type
    vector<map<string, XPoint>> points(PT_TYPES);
    vector<int> patternsOf(PT_TYPES, 0);
    vector<long> comparesOf(PT_TYPES, 0);
    vector<set<int>> crossingCompared(PT_TYPES);
    vector<string> mismatches;
    long mismatchCount = 0;
    Simulator sim(model);
    for (size_t start = 0; start < records.size();) {
        int type = records[start].type;
        size_t end = start;
        while (end < records.size() && end - start < 64 && records[end].type == type) end++;
        Block block;
        block.type = type;
        block.count = end - start;
        block.source.assign(model.sources.size(), 0);
        for (size_t r = start; r < end; r++) {
            const PatternRecord& record = records[r];
            word bit = word(1) << (r - start);
            bool asserted = false;
            for (size_t i = 0; i < model.pis.size(); i++) {
                int value = record.pi[piColumn[i]] == '1', fixed;
                if (fixedInput(model, i, type, &fixed) && fixed != value)
                    return xFail("pattern " + to_string(record.index) + ": " + model.piNames[i] + " is " + to_string(value) +
                                 ", a " + TYPE_NAMES[type] + " pattern applies " + to_string(fixed));
                if (model.pis[i].second == ROLE_RESET && !value) asserted = true;
                if (value) block.source[model.sourceOfNet[model.pis[i].first]] |= bit;
            }
            if (type == PT_RESET && !asserted) return xFail("reset pattern " + to_string(record.index) + " asserts no reset");
            for (size_t c = 0; c < model.chains.size(); c++)
                for (size_t k = 0; k < model.chains[c].cells.size(); k++)
                    if (record.load[c][k] == '1')
                        block.source[model.sourceOfNet[model.flops[model.chains[c].cells[k]].pin[FP_Q]]] |= bit;
        }
        sim.simulate(block);
        auto text = [](Value v, int b) { return ((v.one >> b) & 1) ? '1' : ((v.zero >> b) & 1) ? '0' : 'X'; };
        auto unknown = [&](int net, word mask) { Value v = sim.pinValue(net); return ~(v.one | v.zero) & mask; };

        // origins of the unknown values at the nets, over the patterns of mask
        auto trace = [&](vector<int> starts, word mask, XPoint& point, bool& allMacro, bool& viaEnable) {
            map<int, word> seen;
            vector<pair<int, word>> stack;
            for (int net : starts) stack.push_back({net, mask});
            allMacro = true;
            bool any = false;
            while (!stack.empty()) {
                int net = stack.back().first;
                word m = stack.back().second;
                stack.pop_back();
                if (net < 0) {
                    any = true;
                    allMacro = false;
                    point.origins.insert("an open pin");
                    continue;
                }
                m = unknown(net, m);
                if (!m || (seen[net] & m) == m) continue;
                seen[net] |= m;
                if (model.driverKind[net] == DRV_GATE) {
                    const Gate& gate = model.gates[model.driverIndex[net]];
                    for (size_t k = 0; k < gate.in.size(); k++) {
                        if (gate.type == gateType && k > 0 && (gate.in[k] < 0 || unknown(gate.in[k], m))) viaEnable = true;
                        stack.push_back({gate.in[k], m});
                    }
                    continue;
                }
                any = true;
                bool macro = model.driverKind[net] == DRV_X && model.driverIndex[net] < 0;
                if (!macro) allMacro = false;
                if (point.origins.size() < 3)
                    point.origins.insert((macro ? "macro output " : model.driverKind[net] == DRV_X ? "spare flop " : "undriven net ") +
                                         (netNames[net].empty() ? "net " + to_string(net) : netNames[net]));
            }
            if (!any) allMacro = false;
        };
        auto unitOf = [](const string& name) { return name.substr(0, name.find('/')); };

        for (size_t r = start; r < end; r++) {
            int b = r - start;
            const PatternRecord& record = records[r];
            for (size_t c = 0; c < model.chains.size(); c++)
                for (size_t k = 0; k < model.chains[c].cells.size(); k++) {
                    char expected = text(sim.goodNext[model.chains[c].cells[k]], b);
                    if (record.unload[c][k] != expected && mismatchCount++ < 10)
                        mismatches.push_back("pattern " + to_string(record.index) + " chain " + to_string(c) + " position " +
                                             to_string(k) + ": the file has " + record.unload[c][k] + ", the model gives " + expected);
                    if (expected != 'X') comparesOf[type]++;
                }
            for (size_t p = 0; p < model.pos.size(); p++) {
                char expected = type == PT_RESET ? 'X' : text(sim.good[model.pos[p]], b);
                if (record.po[poColumn[p]] != expected && mismatchCount++ < 10)
                    mismatches.push_back("pattern " + to_string(record.index) + " output " + model.poNames[p] + ": the file has " +
                                         record.po[poColumn[p]] + ", the model gives " + expected);
                if (expected != 'X') comparesOf[type]++;
            }
        }
        patternsOf[type] += block.count;

        // reasons
        for (size_t f = 0; f < model.flops.size(); f++) {
            const Flop& flop = model.flops[f];
            if (flop.edge == 2) continue;
            word mask = ~(sim.goodNext[f].one | sim.goodNext[f].zero) & sim.valid;
            Value clock = sim.pinValue(flop.pin[FP_CLK]);
            if (flop.edge == 3 && oneClock(type) && flop.clock == pulsedClock(type) && (~mask & clock.one & sim.valid))
                crossingCompared[type].insert(f);
            if (!mask) continue;
            XPoint& point = points[type]["flop " + flopNames[f]];
            word pulsed = mask & ~clock.zero;
            if (flop.edge == 1 && pulsed) {
                point.patterns[XR_FALLING] += __builtin_popcountll(pulsed);
                mask &= ~pulsed;
            } else if (flop.edge == 3 && type == PT_CAPTURE && pulsed) {
                point.patterns[XR_CROSSING] += __builtin_popcountll(pulsed);
                mask &= ~pulsed;
            }
            if (!mask) continue;
            vector<int> starts;
            for (int p = 0; p < FP_Q; p++)
                if (flop.pin[p] < 0 || unknown(flop.pin[p], mask)) starts.push_back(flop.pin[p]);
            bool allMacro, viaEnable = false;
            trace(starts, mask, point, allMacro, viaEnable);
            int reason = allMacro ? (viaEnable ? XR_GATE_ENABLE : XR_MACRO)
                       : flop.edge == 3 && !(mask & ~clock.zero) ? XR_HELD_SYNC
                       : unitOf(flopNames[f]) == "u_jtag_tap" ? XR_TAP : XR_OTHER;
            point.patterns[reason] += __builtin_popcountll(mask);
        }
        if (type != PT_RESET)
            for (size_t p = 0; p < model.pos.size(); p++) {
                word mask = unknown(model.pos[p], sim.valid);
                if (!mask) continue;
                XPoint& point = points[type]["output " + model.poNames[p]];
                bool allMacro, viaEnable = false;
                trace({model.pos[p]}, mask, point, allMacro, viaEnable);
                int reason = allMacro ? (viaEnable ? XR_GATE_ENABLE : XR_MACRO) : model.poNames[p] == "tdo" ? XR_TAP : XR_OTHER;
                point.patterns[reason] += __builtin_popcountll(mask);
            }
        start = end;
    }

    // report
    printf("# generated by atpg/engine.cpp (x-analysis) from %s\n", patternsPath.c_str());
    printf("Unknown (X) values of the good machine in the final pattern set: the chain flops whose captured\n");
    printf("value is X in a pattern, and the outputs compared as X, by procedure and reason.\n\n");
    printf("Summary\n");
    printf("%-14s %9s %11s %8s %10s %12s\n", "procedure", "patterns", "compares", "flops X", "outputs X", "unexplained");
    long unexplained = 0;
    for (int type = 0; type < PT_TYPES; type++) {
        int flops = 0, outputs = 0, refused = 0;
        for (auto& entry : points[type]) {
            (entry.first.compare(0, 5, "flop ") == 0 ? flops : outputs)++;
            for (int r = 0; r < XR_REASONS; r++)
                if (entry.second.patterns[r] && !X_ALLOWED[r]) refused++;
        }
        unexplained += refused;
        printf("%-14s %9d %11ld %8d %10d %12d\n", TYPE_NAMES[type], patternsOf[type], comparesOf[type], flops, outputs, refused);
    }
    printf("Outputs are not compared in a reset pattern, since the reset changes them within the cycle.\n\n");

    printf("Reasons: flops and outputs X in at least one pattern\n");
    printf("%-42s %7s", "reason", "allowed");
    for (int type = 0; type < PT_TYPES; type++) printf(" %13s", TYPE_NAMES[type]);
    printf("\n");
    for (int r = 0; r < XR_REASONS; r++) {
        printf("%-42s %7s", X_REASONS[r], X_ALLOWED[r] ? "yes" : "no");
        for (int type = 0; type < PT_TYPES; type++) {
            int flops = 0, outputs = 0;
            for (auto& entry : points[type])
                if (entry.second.patterns[r]) (entry.first.compare(0, 5, "flop ") == 0 ? flops : outputs)++;
            printf(" %13s", (to_string(flops) + " / " + to_string(outputs)).c_str());
        }
        printf("\n");
    }
    printf("\n");

    printf("Crossing registers (edge 3) compared after a capture of their own clock alone\n");
    int crossings[3] = {0};
    for (auto& flop : model.flops)
        if (flop.edge == 3) crossings[flop.clock]++;
    for (int type : ONE_CLOCK_TYPES)
        printf("%-14s %d of %d\n", TYPE_NAMES[type], (int)crossingCompared[type].size(), crossings[pulsedClock(type)]);
    printf("\n");

    printf("Points\n");
    printf("%-14s %-52s %-44s %8s  %s\n", "procedure", "point", "reason", "patterns", "origins");
    for (int type = 0; type < PT_TYPES; type++)
        for (auto& entry : points[type])
            for (int r = 0; r < XR_REASONS; r++) {
                if (!entry.second.patterns[r]) continue;
                string origins;
                for (auto& origin : entry.second.origins) origins += (origins.empty() ? "" : ", ") + origin;
                printf("%-14s %-52s %-44s %8d  %s\n", TYPE_NAMES[type], entry.first.c_str(), X_REASONS[r],
                       entry.second.patterns[r], origins.empty() ? "-" : origins.c_str());
            }
    printf("\n");

    if (mismatchCount) {
        for (auto& message : mismatches) printf("%s\n", message.c_str());
        return xFail(to_string(mismatchCount) + (mismatchCount == 1 ? " expected value of the file differs"
                                                                     : " expected values of the file differ") +
                     " from the model's");
    }
    if (unexplained) return xFail(to_string(unexplained) + (unexplained == 1 ? " point" : " points") + " X without a known reason");
    printf("X ANALYSIS PASS: %zu patterns, every X has a known reason\n", records.size());
    return 0;
}

int main(int argc, char** argv) {
    if (argc >= 2 && string(argv[1]) == "--x-analysis") return xAnalysis(argc, argv);
    if (argc < 3)
        die("usage: engine MODEL OUT_DIR --chains CHAINS [--seed N] [--threads N] [--random-blocks N] [--one-clock-blocks N] "
            "[--batch N] [--solver PROGRAM] [--conflicts N] [--check-encoding N]\n"
            "       engine --x-analysis MODEL PATTERNS NAMES");
    string modelPath = argv[1], outDir = argv[2];
    word seed = 1;
    int threads = 4, randomBlocks = 64, oneClockBlocks = 16, batch = 2048, checkSample = 2000;
    string solver = "z3";
    string chainsPath;
    for (int i = 3; i < argc; i++) {
        string option = argv[i];
        if (i + 1 >= argc) die("missing value for " + option);
        string value = argv[++i];
        if (option == "--seed") seed = strtoull(value.c_str(), nullptr, 10);
        else if (option == "--threads") threads = atoi(value.c_str());
        else if (option == "--random-blocks") randomBlocks = atoi(value.c_str());
        else if (option == "--one-clock-blocks") oneClockBlocks = atoi(value.c_str());
        else if (option == "--check-encoding") checkSample = atoi(value.c_str());
        else if (option == "--batch") batch = atoi(value.c_str());
        else if (option == "--solver") solver = value;
        else if (option == "--chains") chainsPath = value;
        else if (option == "--conflicts") conflictLimit = atol(value.c_str());
        else die("unknown option " + option);
    }
    Model model = readModel(modelPath);
    collapse(model);
    Engine engine(model, seed, threads, solver, outDir);
    if (chainsPath.empty()) die("--chains is required");
    {
        ifstream chains(chainsPath);
        if (!chains) die("can't read " + chainsPath);
        string line;
        size_t count = 0;
        while (getline(chains, line)) {
            if (line.empty() || line[0] == '#') continue;
            istringstream fields(line);
            string chain, position, instance, edge;
            if (!(fields >> chain >> position >> instance >> edge)) die("bad chain line: " + line);
            engine.cellLines.push_back("cell " + chain + " " + position + " " + instance + " " + edge);
            count++;
        }
        size_t expected = 0;
        for (auto& chain : model.chains) expected += chain.cells.size();
        if (count != expected) die("chain list and model disagree");
    }
    int reps = engine.representatives().size();
    fprintf(stderr, "model: %d nets, %zu gates, %zu flops, %zu sources, %zu faults, %d after collapsing\n", model.nets,
            model.gates.size(), model.flops.size(), model.sources.size(), model.faults.size(), reps);
    engine.classifyStructure();
    fprintf(stderr, "structure: %d open after tied, unused and shadow faults\n", engine.openCount());
    engine.checkEncoding(checkSample);

    engine.randomPhase(randomBlocks, 2, 2);
    engine.deterministicPhase(batch);
    engine.finish(0);
    size_t allClockBlocks = engine.blocks.size();
    fprintf(stderr, "all-clock procedure: %d patterns, %d faults left for the one-clock captures\n", engine.patternCount(),
            engine.openOneClock());

    engine.oneClockPhase(oneClockBlocks, batch);
    engine.finish(allClockBlocks);
    engine.writePatterns(outDir + "/patterns.txt",
                         "seed " + to_string(seed) + ", " + to_string(engine.patternCount()) + " patterns");
    engine.writeFaults(outDir + "/faults.txt");
    int counts[9] = {0};
    for (int id : engine.representatives()) counts[engine.status[id]]++;
    int byType[PT_TYPES] = {0};
    for (auto& block : engine.blocks) byType[block.type] += block.count;
    fprintf(stderr, "final: %d patterns (", engine.patternCount());
    for (int type = 0; type < PT_TYPES; type++) fprintf(stderr, "%s%s %d", type ? ", " : "", TYPE_NAMES[type], byType[type]);
    fprintf(stderr, ");");
    for (int c = 0; c < 9; c++) fprintf(stderr, " %s %d", CLASS_NAMES[c], counts[c]);
    fprintf(stderr, "\n");
    return 0;
}
