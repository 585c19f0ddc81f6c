// Generation phases
#include "engine.h"

#include <functional>
#include <queue>

#include <algorithm>
#include <atomic>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string_view>
#include <thread>

namespace {

enum Stream : uint64_t { STREAM_RANDOM = 1, STREAM_TEMPLATE = 2, STREAM_FILL = 3, STREAM_FREE = 4 };

void say(const char* format, ...) __attribute__((format(printf, 1, 2)));
void say(const char* format, ...) {
    va_list arguments;
    va_start(arguments, format);
    std::printf("atpg: ");
    std::vprintf(format, arguments);
    std::printf("\n");
    std::fflush(stdout);
    va_end(arguments);
}

}  // namespace

double nowSeconds() {
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

long peakMemoryMegabytes() {
    std::ifstream status("/proc/self/status");
    std::string line;
    while (std::getline(status, line))
        if (line.rfind("VmHWM:", 0) == 0) return std::atol(line.c_str() + 6) / 1024;
    return -1;
}

const char* className(int faultClass) {
    static const char* names[] = {"--", "DT", "DC", "TI", "UU", "RE", "TK", "MS", "BL", "AB", "ND"};
    return faultClass >= 0 && faultClass < CLASS_COUNT ? names[faultClass] : "??";
}

const char* kindName(int kind) {
    static const char* names[] = {"single", "multi", "macro", "reset"};
    return names[kind];
}

// One reset step: port=value pairs, then an optional pulse list
bool parseStep(const Circuit& c, const std::string& line, SetupStep& step, std::string& text, std::string& error) {
    std::istringstream words(line);
    std::string word;
    words >> word;
    if (word != "step") { error = "not a step line"; return false; }
    text = "step";
    step = SetupStep{};
    bool pulse = false;
    auto inputOf = [&](const std::string& port) {
        for (size_t k = 0; k < c.inputs.size(); k++)
            if (c.inputs[k].port == port) return int(k);
        return -1;
    };
    while (words >> word) {
        text += " " + word;
        if (word == "pulse") {
            if (pulse) { error = "pulse given twice"; return false; }
            pulse = true;
            continue;
        }
        if (pulse) {
            int input = inputOf(word);
            if (input < 0) { error = "step pulses unknown port " + word; return false; }
            step.pulses.push_back(input);
            continue;
        }
        size_t equal = word.find('=');
        std::string value = equal == std::string::npos ? "" : word.substr(equal + 1);
        if (value != "0" && value != "1") { error = "bad step value " + word; return false; }
        int input = inputOf(word.substr(0, equal));
        if (input < 0) { error = "step sets unknown port " + word.substr(0, equal); return false; }
        step.values.emplace_back(input, value == "1");
    }
    if (pulse && step.pulses.empty()) { error = "pulse without a port"; return false; }
    return true;
}

int Engine::stepListIndex(const StepList& list) {
    for (size_t k = 0; k < stepLists.size(); k++)
        if (stepLists[k].lines == list.lines) return int(k);
    stepLists.push_back(list);
    return int(stepLists.size()) - 1;
}

Engine::Engine(const Circuit& circuit, const Options& options)
    : circuit(circuit), options(options), machine(circuit) {
    startTime = lapTime = nowSeconds();
}

double Engine::lap(const std::string& name) {
    double now = nowSeconds();
    double spent = now - lapTime;
    times.emplace_back(name, spent);
    lapTime = now;
    return spent;
}

// Tied, unused and macro shadow analysis
void Engine::structuralClasses() {
    const Circuit& c = circuit;
    size_t nodes = size_t(c.nodeCount);

    // Propagate the tied inputs and constants with every other source X
    std::vector<Word> constant(nodes, wordX());
    for (size_t n = 0; n < nodes; n++) {
        uint8_t op = c.op[n];
        if (op == OP_C0) constant[n] = wordConst(0);
        else if (op == OP_C1) constant[n] = wordConst(1);
        else if (op == OP_PI && c.inputs[c.aux[n]].tiedValue >= 0) constant[n] = wordConst(c.inputs[c.aux[n]].tiedValue);
    }
    auto get = [&](int id, uint64_t& one, uint64_t& zero) {
        one = constant[id].one & 1;
        zero = constant[id].zero & 1;
    };
    for (size_t n = size_t(c.sourceCount); n < nodes; n++) {
        const int32_t* in = c.faninsOf(int(n));
        if (isLatch(c.op[n])) constant[n] = latchValue(c.op[n] == OP_LATCH1, constant[in[0]], constant[in[1]], wordX());
        else evaluateOp<uint64_t, 1>(c.op[n], in, c.faninCount(int(n)), get, constant[n].one, constant[n].zero);
    }

    // Macro shadow: read data cone, or reaching state only through macros
    shadow.assign(nodes, 0);
    for (size_t n = 0; n < nodes; n++) {
        if (c.op[n] == OP_RAMOUT) { shadow[n] = 1; continue; }
        if (isSource(c.op[n])) continue;
        const int32_t* in = c.faninsOf(int(n));
        for (int k = 0; k < c.faninCount(int(n)); k++)
            if (shadow[in[k]]) { shadow[n] = 1; break; }
    }
    for (size_t n = 0; n < nodes; n++)
        if ((c.reach[n] & REACH_MACRO) && !(c.reach[n] & REACH_OBSERVE)) shadow[n] = 1;

    // Collapsed classes
    headIndex.assign(c.faults.size(), -1);
    for (size_t f = 0; f < c.faults.size(); f++)
        if (c.faults[f].representative == int(f)) {
            headIndex[f] = int(heads.size());
            heads.push_back(int(f));
        }
    for (size_t f = 0; f < c.faults.size(); f++) headIndex[f] = headIndex[c.faults[f].representative];
    auto ownClass = [&](int f) -> uint8_t {
        const Fault& fault = c.faults[f];
        int node = c.sites[fault.site].node;
        const Word& w = constant[node];
        int tied = (w.one & 1) ? 1 : (w.zero & 1) ? 0 : -1;
        if (tied == fault.value) return CLASS_TI;
        if (!(c.reach[node] & (REACH_STATE | REACH_PO))) return CLASS_UU;
        return CLASS_NONE;
    };
    // Give a class the tied or unused class of any member, since its members are equivalent
    structural.assign(heads.size(), CLASS_NONE);
    ownStructural.assign(c.faults.size(), CLASS_NONE);
    for (size_t f = 0; f < c.faults.size(); f++) {
        uint8_t own = ownClass(int(f));
        ownStructural[f] = own;
        uint8_t& head = structural[headIndex[f]];
        if (own == CLASS_TI || (own == CLASS_UU && head == CLASS_NONE)) head = own;
    }

    // A class whose members are all detected by the chain test needs no simulation
    std::vector<int> members(heads.size(), 0), chained(heads.size(), 0);
    for (size_t f = 0; f < c.faults.size(); f++) {
        members[headIndex[f]]++;
        chained[headIndex[f]] += c.faults[f].chain;
    }
    long chainClasses = 0;
    for (size_t h = 0; h < heads.size(); h++)
        if (members[h] == chained[h]) {
            structural[h] = CLASS_DC;
            chainClasses++;
        }
    classMismatch = 0;
    for (size_t f = 0; f < c.faults.size(); f++)
        if (!c.faults[f].chain && ownClass(int(f)) != structural[headIndex[f]]) classMismatch++;

    searchClass.assign(heads.size(), CLASS_NONE);
    detected.assign(heads.size(), 0);
    attempts.assign(heads.size(), 0);
    visits.assign(heads.size(), 0);
    refreshLive();
    long tied = 0, unused = 0;
    for (size_t h = 0; h < heads.size(); h++) {
        tied += structural[h] == CLASS_TI;
        unused += structural[h] == CLASS_UU;
    }
    say("classes: %zu faults, %zu collapsed, %ld chain, %ld tied, %ld unused (collapsed), %ld faults whose own class "
        "differs from their head's",
        c.faults.size(), heads.size(), chainClasses, tied, unused, classMismatch);
}

// Faults on a cell input that shares its net with another input of the same cell, proved redundant by
// trying every value of the cell's nets
void Engine::localRedundancy() {
    const Circuit& c = circuit;
    std::vector<std::string_view> instance(c.sites.size());
    std::vector<int> order(c.sites.size());
    for (size_t s = 0; s < c.sites.size(); s++) {
        std::string_view pin(c.textAt(c.sites[s].pinText));
        size_t slash = pin.rfind('/');
        instance[s] = slash == std::string_view::npos ? pin : pin.substr(0, slash);
        order[s] = int(s);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return instance[a] < instance[b]; });

    std::vector<uint8_t> proven(c.sites.size(), 0);    // bit v: stuck-at-v proved redundant
    std::vector<uint32_t> mark(size_t(c.nodeCount), 0);
    uint32_t tick = 0;
    std::vector<int> group, pins, outputs, cone, stack, drivers;
    std::vector<Word> values(size_t(c.nodeCount));
    const size_t coneLimit = 64;
    const int netLimit = 10;
    long cells = 0;
    for (size_t start = 0; start < order.size();) {
        size_t end = start;
        while (end < order.size() && instance[order[end]] == instance[order[start]]) end++;
        group.assign(order.begin() + long(start), order.begin() + long(end));
        start = end;

        // Split the pins into inputs (buffers of an outside net) and outputs
        tick++;
        for (int s : group) mark[c.sites[s].node] = tick;
        pins.clear();
        outputs.clear();
        for (int s : group) {
            int n = c.sites[s].node;
            if (c.op[n] == OP_BUF && mark[c.faninsOf(n)[0]] != tick) pins.push_back(s);
            else outputs.push_back(n);
        }
        if (pins.size() < 2 || outputs.empty()) continue;

        // Collect the combinational cone of the outputs back to the input pins
        uint32_t pinTick = ++tick;
        for (int s : pins) mark[c.sites[s].node] = pinTick;
        uint32_t coneTick = ++tick;
        cone.clear();
        stack.assign(outputs.begin(), outputs.end());
        bool simple = true;
        while (!stack.empty() && simple) {
            int n = stack.back();
            stack.pop_back();
            if (mark[n] == pinTick || mark[n] == coneTick) continue;
            uint8_t op = c.op[n];
            if (op == OP_C0 || op == OP_C1) { mark[n] = coneTick; cone.push_back(n); continue; }
            if (isSource(op) || isLatch(op) || cone.size() >= coneLimit) { simple = false; break; }
            mark[n] = coneTick;
            cone.push_back(n);
            for (int k = 0; k < c.faninCount(n); k++) stack.push_back(c.faninsOf(n)[k]);
        }
        if (!simple) continue;

        // Every pin and inner node must feed only the cell
        auto inside = [&](int m) { return mark[m] == coneTick || mark[m] == pinTick; };
        for (int s : pins) {
            int n = c.sites[s].node;
            for (uint32_t k = c.fanoutStart[n]; k < c.fanoutStart[n + 1] && simple; k++)
                if (!inside(c.fanout[k])) simple = false;
            if (c.isPo[n] || c.macroUseStart[n + 1] > c.macroUseStart[n]) simple = false;
        }
        std::vector<uint8_t> isOutput(cone.size(), 0);
        for (size_t k = 0; k < cone.size() && simple; k++) {
            int n = cone[k];
            isOutput[k] = std::find(outputs.begin(), outputs.end(), n) != outputs.end();
            if (isOutput[k]) continue;
            if (c.isPo[n] || c.macroUseStart[n + 1] > c.macroUseStart[n]) simple = false;
            for (uint32_t j = c.fanoutStart[n]; j < c.fanoutStart[n + 1] && simple; j++)
                if (!inside(c.fanout[j])) simple = false;
        }
        if (!simple) continue;

        // Nets of the inputs; only cells with two pins on one net are tried
        drivers.clear();
        std::vector<int> net(pins.size());
        bool tie = false;
        for (size_t k = 0; k < pins.size(); k++) {
            int driver = c.faninsOf(c.sites[pins[k]].node)[0];
            auto found = std::find(drivers.begin(), drivers.end(), driver);
            if (found != drivers.end()) tie = true;
            net[k] = int(found - drivers.begin());
            if (found == drivers.end()) drivers.push_back(driver);
        }
        if (!tie || int(drivers.size()) > netLimit) continue;
        cells++;
        std::sort(cone.begin(), cone.end());
        for (size_t k = 0; k < cone.size(); k++)
            isOutput[k] = std::find(outputs.begin(), outputs.end(), cone[k]) != outputs.end();

        // Evaluate the cell for every net assignment, 64 at a time, good and with each pin stuck
        const uint64_t assignments = 1ull << drivers.size();
        auto evaluateCell = [&](uint64_t base, int faultPin, int stuck, std::vector<Word>& out) {
            uint64_t valid = assignments - base >= 64 ? ALL : (1ull << (assignments - base)) - 1;
            for (size_t k = 0; k < pins.size(); k++) {
                uint64_t one = 0;
                for (uint64_t a = 0; a < 64; a++)
                    if (((base + a) >> net[k]) & 1) one |= 1ull << a;
                Word w{one & valid, ~one & valid};
                if (int(k) == faultPin) w = Word{stuck ? valid : 0, stuck ? 0 : valid};
                values[c.sites[pins[k]].node] = w;
            }
            auto get = [&](int id, uint64_t& one, uint64_t& zero) {
                one = values[id].one;
                zero = values[id].zero;
            };
            out.clear();
            for (size_t k = 0; k < cone.size(); k++) {
                int n = cone[k];
                if (c.op[n] == OP_C0 || c.op[n] == OP_C1) values[n] = Word{c.op[n] == OP_C1 ? valid : 0, c.op[n] == OP_C0 ? valid : 0};
                else evaluateOp<uint64_t, ALL>(c.op[n], c.faninsOf(n), c.faninCount(n), get, values[n].one, values[n].zero);
                values[n].one &= valid;
                values[n].zero &= valid;
                if (isOutput[k]) out.push_back(values[n]);
            }
        };
        std::vector<Word> goodOut, faultyOut;
        for (size_t k = 0; k < pins.size(); k++) {
            int shared = 0;
            for (size_t j = 0; j < pins.size(); j++) shared += net[j] == net[k];
            if (shared < 2) continue;
            for (int stuck = 0; stuck < 2; stuck++) {
                bool differs = false;
                for (uint64_t base = 0; base < assignments && !differs; base += 64) {
                    evaluateCell(base, -1, 0, goodOut);
                    evaluateCell(base, int(k), stuck, faultyOut);
                    for (size_t o = 0; o < goodOut.size(); o++)
                        if (wordDiffer(goodOut[o], faultyOut[o])) differs = true;
                }
                if (!differs) proven[pins[k]] |= uint8_t(1 << stuck);
            }
        }
    }

    // Mark the classes of the proved faults
    localCells = cells;
    localRedundant = localRedundantFaults = 0;
    for (size_t f = 0; f < c.faults.size(); f++) {
        const Fault& fault = c.faults[f];
        if (!((proven[fault.site] >> fault.value) & 1)) continue;
        localRedundantFaults++;
        int h = headIndex[f];
        if (structural[h] != CLASS_NONE || searchClass[h] == CLASS_RE) continue;
        searchClass[h] = CLASS_RE;
        localRedundant++;
    }
    refreshLive();
    say("local redundancy: %ld cells with two inputs on one net, %ld faults proved redundant, %ld collapsed classes "
        "marked RE",
        cells, localRedundantFaults, localRedundant);
}

void Engine::refreshLive() {
    live.clear();
    for (size_t h = 0; h < heads.size(); h++)
        if (structural[h] == CLASS_NONE && searchClass[h] != CLASS_RE && !detected[h]) live.push_back(int(h));
}

PatternBlock Engine::blockOf(const std::vector<const Pattern*>& list) const {
    const Circuit& c = circuit;
    PatternBlock block;
    block.count = int(list.size());
    block.pulses = list.empty() ? 1 : list[0]->pulses;
    block.load.assign(c.scan.size(), wordX());
    block.free.assign(c.freeInputs.size(), wordX());
    block.clock.assign(c.clocks.size(), 0);
    if (!list.empty() && list[0]->steps >= 0) block.steps = &stepLists[list[0]->steps].steps;
    for (size_t p = 0; p < list.size(); p++) {
        const Pattern& pattern = *list[p];
        uint64_t bit = 1ull << p;
        for (size_t cell = 0; cell < c.scan.size(); cell++) {
            if (bitAt(pattern.load, cell)) block.load[cell].one |= bit;
            else block.load[cell].zero |= bit;
        }
        for (size_t k = 0; k < c.freeInputs.size(); k++) {
            if (bitAt(pattern.free, k)) block.free[k].one |= bit;
            else block.free[k].zero |= bit;
        }
        if (pattern.clock >= 0) block.clock[pattern.clock] |= bit;
    }
    // Unused pattern bits repeat pattern 0 so that they stay known
    if (!list.empty() && list.size() < 64) {
        uint64_t spare = ~block.valid();
        for (auto& word : block.load) { if (word.one & 1) word.one |= spare; else word.zero |= spare; }
        for (auto& word : block.free) { if (word.one & 1) word.one |= spare; else word.zero |= spare; }
        if (list[0]->clock >= 0) block.clock[list[0]->clock] |= spare;
    }
    return block;
}

// Simulate a block of candidate patterns against the live faults and keep the first detectors
int Engine::gradeBlock(const PatternBlock& block, std::vector<Pattern>& candidates) {
    machine.simulate(block, good);
    blocksSimulated++;
    std::vector<FaultTarget> targets;
    targets.reserve(live.size());
    for (int h : live) {
        const Fault& fault = circuit.faults[heads[h]];
        targets.push_back(FaultTarget{circuit.sites[fault.site].node, fault.value});
    }
    std::vector<Detection> results;
    simulateFaults(good, targets, results, simulators, options.threads);
    uint64_t used = 0;
    int found = 0;
    for (size_t k = 0; k < live.size(); k++) {
        if (results[k].pattern < 0) continue;
        detected[live[k]] = 1;
        used |= 1ull << results[k].pattern;
        found++;
    }
    for (size_t p = 0; p < candidates.size(); p++)
        if ((used >> p) & 1) patterns.push_back(std::move(candidates[p]));
    refreshLive();
    return found;
}

// Random patterns, single pulse, until the yield of each clock falls off
void Engine::randomPhase() {
    const Circuit& c = circuit;
    if (c.clocks.empty()) { say("random: no capture clock, phase skipped"); return; }
    std::vector<int> low(c.clocks.size(), 0);
    std::vector<uint8_t> stopped(c.clocks.size(), 0);
    size_t before = patterns.size();
    int blocks = 0;
    for (int number = 0; number < options.randomLimit; number++) {
        // Core clock blocks, with every eighth block on the next clock
        int clock = (c.clocks.size() > 1 && number % 8 == 7) ? 1 + (number / 8) % int(c.clocks.size() - 1) : 0;
        if (stopped[clock]) {
            clock = -1;
            for (size_t k = 0; k < c.clocks.size(); k++) if (!stopped[k]) { clock = int(k); break; }
            if (clock < 0) break;
        }
        std::vector<Pattern> candidates(64);
        for (int p = 0; p < 64; p++) {
            Pattern& pattern = candidates[p];
            pattern.kind = KIND_SINGLE;
            pattern.phase = PHASE_RANDOM;
            pattern.clock = clock;
            pattern.pulses = 1;
            pattern.load.assign((c.scan.size() + 63) / 64, 0);
            pattern.free.assign((c.freeInputs.size() + 63) / 64, 0);
        }
        for (size_t cell = 0; cell < c.scan.size(); cell++) {
            uint64_t word = randomWord(options.seed, STREAM_RANDOM, uint64_t(number), cell);
            for (int p = 0; p < 64; p++) putBit(candidates[p].load, cell, int((word >> p) & 1));
        }
        for (size_t k = 0; k < c.freeInputs.size(); k++) {
            uint64_t word = randomWord(options.seed, STREAM_FREE, uint64_t(number), k);
            for (int p = 0; p < 64; p++) putBit(candidates[p].free, k, int((word >> p) & 1));
        }
        std::vector<const Pattern*> list;
        for (auto& pattern : candidates) list.push_back(&pattern);
        PatternBlock block = blockOf(list);
        size_t remaining = live.size();
        size_t kept = patterns.size();
        int found = gradeBlock(block, candidates);
        blocks++;
        say("random: block %d clock %s detected %d of %zu, kept %zu patterns, %.1f s", number,
            c.inputs[c.clocks[clock]].port.c_str(), found, remaining, patterns.size() - kept, nowSeconds() - lapTime);

        // Stop a clock after two blocks in a row below the yield threshold
        double threshold = std::max(8.0, options.randomStop * double(remaining));
        if (found < threshold) low[clock]++;
        else low[clock] = 0;
        if (low[clock] >= 2) stopped[clock] = 1;
        if (live.empty()) break;
    }
    say("random: %d blocks, %zu patterns kept, %zu faults left, %.1f s", blocks, patterns.size() - before, live.size(),
        nowSeconds() - lapTime);
}

// Template blocks from the driver's file
void Engine::templatePhase() {
    const Circuit& c = circuit;
    if (options.templates.empty()) { say("templates: none given"); return; }
    std::ifstream file(options.templates);
    if (!file) { say("error: cannot open templates file %s", options.templates.c_str()); std::exit(1); }
    struct Template {
        std::string name;
        int kind = KIND_SINGLE, clock = 0, pulses = 1, tries = 64;
        StepList steps;
        std::vector<std::pair<int, int>> cells;
        std::vector<std::pair<int, int>> inputs;    // free input index, value
    };
    std::vector<Template> list;
    std::string line;
    int lineNumber = 0;
    bool open = false;
    while (std::getline(file, line)) {
        lineNumber++;
        std::istringstream words(line);
        std::string head;
        if (!(words >> head) || head[0] == '#') continue;
        auto bad = [&](const char* why) {
            say("error: %s:%d: %s", options.templates.c_str(), lineNumber, why);
            std::exit(1);
        };
        if (head == "template") {
            if (open) bad("template without end");
            Template t;
            std::string kind, clock;
            if (!(words >> t.name >> kind >> clock >> t.pulses >> t.tries)) bad("bad template line");
            if (kind == "single") t.kind = KIND_SINGLE;
            else if (kind == "multi") t.kind = KIND_MULTI;
            else if (kind == "macro") t.kind = KIND_MACRO;
            else if (kind == "reset") t.kind = KIND_RESET;
            else bad("unknown kind");
            if (t.kind == KIND_RESET) {
                if (clock != "-" || t.pulses != 0) bad("a reset template has clock - and 0 pulses");
                t.clock = -1;
            } else {
                t.clock = c.clockIndex(clock);
                if (t.clock < 0) bad("unknown clock");
                if (t.pulses < 1 || t.pulses > 16) bad("bad pulse count");
            }
            list.push_back(t);
            open = true;
        } else if (head == "set") {
            if (!open) bad("set outside a template");
            long cell;
            int value;
            if (!(words >> cell >> value) || cell < 0 || size_t(cell) >= c.scan.size() || (value != 0 && value != 1))
                bad("bad set line");
            list.back().cells.emplace_back(int(cell), value);
        } else if (head == "pi") {
            if (!open) bad("pi outside a template");
            std::string port;
            int value;
            if (!(words >> port >> value) || (value != 0 && value != 1)) bad("bad pi line");
            int index = -1;
            for (size_t k = 0; k < c.freeInputs.size(); k++)
                if (c.inputs[c.freeInputs[k]].port == port) index = int(k);
            if (index < 0) bad("pi names a port that is not a free input");
            list.back().inputs.emplace_back(index, value);
        } else if (head == "step") {
            if (!open || list.back().kind != KIND_RESET) bad("step outside a reset template");
            SetupStep step;
            std::string text, error;
            if (!parseStep(c, line, step, text, error)) bad(error.c_str());
            list.back().steps.steps.push_back(step);
            list.back().steps.lines.push_back(text);
        } else if (head == "end") {
            if (!open) bad("end without template");
            if (list.back().kind == KIND_RESET) {
                if (list.back().steps.steps.empty()) bad("reset template without steps");
                if (list.back().steps.steps.size() > 64) bad("more than 64 steps");
                list.back().pulses = int(list.back().steps.steps.size());
            } else if (!list.back().steps.steps.empty()) {
                bad("steps in a template that is not a reset template");
            }
            open = false;
        } else {
            bad("unknown record");
        }
    }
    if (open) { say("error: %s: last template has no end", options.templates.c_str()); std::exit(1); }

    int number = 0;
    for (const Template& t : list) {
        int found = 0, kept = 0, idle = 0, blocks = 0;
        int steps = t.kind == KIND_RESET ? stepListIndex(t.steps) : -1;
        for (int tried = 0; tried < t.tries && !live.empty(); tried += 64, number++) {
            int count = std::min(64, t.tries - tried);
            std::vector<Pattern> candidates(count);
            for (int p = 0; p < count; p++) {
                Pattern& pattern = candidates[p];
                pattern.kind = uint8_t(t.kind);
                pattern.phase = PHASE_TEMPLATE;
                pattern.clock = t.clock;
                pattern.pulses = t.pulses;
                pattern.steps = steps;
                pattern.load.assign((c.scan.size() + 63) / 64, 0);
                pattern.free.assign((c.freeInputs.size() + 63) / 64, 0);
            }
            for (size_t cell = 0; cell < c.scan.size(); cell++) {
                uint64_t word = randomWord(options.seed, STREAM_TEMPLATE, uint64_t(number), cell);
                for (int p = 0; p < count; p++) putBit(candidates[p].load, cell, int((word >> p) & 1));
            }
            for (auto& [cell, value] : t.cells)
                for (int p = 0; p < count; p++) putBit(candidates[p].load, size_t(cell), value);
            for (size_t k = 0; k < c.freeInputs.size(); k++) {
                uint64_t word = randomWord(options.seed, STREAM_TEMPLATE, uint64_t(number), c.scan.size() + k);
                for (int p = 0; p < count; p++) putBit(candidates[p].free, k, int((word >> p) & 1));
            }
            for (auto& [input, value] : t.inputs)
                for (int p = 0; p < count; p++) putBit(candidates[p].free, size_t(input), value);
            std::vector<const Pattern*> pointers;
            for (auto& pattern : candidates) pointers.push_back(&pattern);
            size_t before = patterns.size();
            int now = gradeBlock(blockOf(pointers), candidates);
            found += now;
            kept += int(patterns.size() - before);
            blocks++;
            // Leave a template after two blocks that find nothing
            idle = now == 0 ? idle + 1 : 0;
            if (idle >= 2) break;
        }
        say("templates: %s (%s, %s, %d %s) %d blocks, detected %d, kept %d patterns, %zu faults left, %.1f s",
            t.name.c_str(), kindName(t.kind), t.clock >= 0 ? c.inputs[c.clocks[t.clock]].port.c_str() : "-", t.pulses,
            t.kind == KIND_RESET ? "steps" : "pulses", blocks, found, kept, live.size(), nowSeconds() - lapTime);
    }
}

// PODEM for the faults that are left, with dynamic compaction into blocks of 64 cubes
void Engine::deterministicPhase() {
    const Circuit& c = circuit;
    if (c.clocks.empty()) { say("deterministic: no capture clock, phase skipped"); return; }
    double started = nowSeconds();
    frames.resize(c.clocks.size() + 1);
    {
        std::vector<std::thread> builders;
        for (size_t k = 0; k <= c.clocks.size(); k++)
            builders.emplace_back([&, k] { buildFrame(c, k < c.clocks.size(), k < c.clocks.size() ? int(k) : -1, frames[k]); });
        for (auto& thread : builders) thread.join();
    }
    const int free = int(c.clocks.size());
    say("deterministic: %zu search frames built, %.1f s", frames.size(), nowSeconds() - started);
    int threads = std::max(1, options.threads);
    std::vector<std::unique_ptr<Search>> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(new Search(c, frames));
    const int secondaryLimit = std::max(8, options.backtrackLimit / 8);

    enum Outcome : uint8_t { NONE, PRIMARY, SECONDARY, FAILED, REDUNDANT, BLOCKED, ABORTED };
    struct Slot {
        std::vector<int> faults;
        std::vector<uint8_t> outcome;
        std::vector<Assignment> cube;
        int clock = -1;
        long calls = 0, aborts = 0, untestable = 0, tests = 0;
    };
    int blockNumber = 0;
    for (int pass = 0; pass < options.visits && !live.empty(); pass++) {
        std::vector<int> targets;
        for (int h : live)
            if (searchClass[h] == CLASS_NONE && visits[h] < options.visits) targets.push_back(h);
        if (targets.empty()) break;
        say("deterministic: pass %d, %zu faults to target", pass, targets.size());
        size_t position = 0;
        long passFound = 0;
        while (position < targets.size()) {
            // Fill the window with faults still open
            std::vector<int> window;
            while (position < targets.size() && window.size() < size_t(64 * options.window)) {
                int h = targets[position++];
                if (!detected[h] && searchClass[h] == CLASS_NONE) window.push_back(h);
            }
            if (window.empty()) break;
            std::vector<Slot> slots(64);
            for (size_t k = 0; k < window.size(); k++) slots[k % 64].faults.push_back(window[k]);

            // Search each slot's faults in parallel
            std::atomic<int> nextSlot{0};
            auto work = [&](int t) {
                Search& search = *searches[t];
                std::vector<Assignment> found;
                while (true) {
                    int s = nextSlot.fetch_add(1);
                    if (s >= 64) break;
                    Slot& slot = slots[s];
                    slot.outcome.assign(slot.faults.size(), NONE);
                    for (size_t k = 0; k < slot.faults.size(); k++) {
                        const Fault& fault = c.faults[heads[slot.faults[k]]];
                        int node = c.sites[fault.site].node;
                        if (slot.clock >= 0) {
                            SearchResult r = search.run(slot.clock, node, fault.value, secondaryLimit, slot.cube, found);
                            slot.calls++;
                            if (r == SEARCH_TEST) {
                                slot.cube.insert(slot.cube.end(), found.begin(), found.end());
                                slot.outcome[k] = SECONDARY;
                            } else {
                                slot.outcome[k] = FAILED;
                            }
                            continue;
                        }
                        bool aborted = false;
                        for (int clock = 0; clock < free && slot.clock < 0; clock++) {
                            SearchResult r = search.run(clock, node, fault.value, options.backtrackLimit, {}, found);
                            slot.calls++;
                            if (r == SEARCH_TEST) {
                                slot.cube = found;
                                slot.clock = clock;
                                slot.outcome[k] = PRIMARY;
                                slot.tests++;
                            } else if (r == SEARCH_ABORT) {
                                aborted = true;
                            }
                        }
                        if (slot.clock >= 0) continue;
                        if (aborted) {
                            slot.outcome[k] = ABORTED;
                            slot.aborts++;
                            continue;
                        }
                        slot.untestable++;
                        SearchResult r = search.run(free, node, fault.value, options.backtrackLimit, {}, found);
                        slot.calls++;
                        if (r == SEARCH_ABORT) slot.aborts++;
                        slot.outcome[k] = r == SEARCH_UNTESTABLE ? REDUNDANT : r == SEARCH_TEST ? BLOCKED : ABORTED;
                    }
                }
            };
            std::vector<std::thread> pool;
            for (int t = 1; t < threads; t++) pool.emplace_back(work, t);
            work(0);
            for (auto& thread : pool) thread.join();

            // Fill the cubes into patterns
            std::vector<Pattern> candidates;
            for (int s = 0; s < 64; s++) {
                Slot& slot = slots[s];
                searchCalls += slot.calls;
                searchAborts += slot.aborts;
                searchUntestable += slot.untestable;
                searchTests += slot.tests;
                if (slot.clock < 0) continue;
                Pattern pattern;
                pattern.kind = KIND_SINGLE;
                pattern.phase = PHASE_DETERMINISTIC;
                pattern.clock = slot.clock;
                pattern.pulses = 1;
                pattern.load.assign((c.scan.size() + 63) / 64, 0);
                pattern.free.assign((c.freeInputs.size() + 63) / 64, 0);
                for (size_t cell = 0; cell < c.scan.size(); cell++)
                    putBit(pattern.load, cell, int((randomWord(options.seed, STREAM_FILL, uint64_t(blockNumber), cell) >> s) & 1));
                for (size_t k = 0; k < c.freeInputs.size(); k++)
                    putBit(pattern.free, k,
                           int((randomWord(options.seed, STREAM_FILL, uint64_t(blockNumber), c.scan.size() + k) >> s) & 1));
                for (const Assignment& a : slot.cube) {
                    if (c.op[a.node] == OP_DFF) putBit(pattern.load, size_t(c.flops[c.aux[a.node]].scanCell), a.value);
                    else if (c.op[a.node] == OP_PI) {
                        int index = -1;
                        for (size_t k = 0; k < c.freeInputs.size(); k++)
                            if (c.freeInputs[k] == c.aux[a.node]) { index = int(k); break; }
                        if (index >= 0) putBit(pattern.free, size_t(index), a.value);
                    }
                }
                candidates.push_back(std::move(pattern));
            }

            // Confirm with the phase model
            size_t remaining = live.size();
            size_t kept = patterns.size();
            int found = 0;
            if (!candidates.empty()) {
                std::vector<const Pattern*> pointers;
                for (auto& pattern : candidates) pointers.push_back(&pattern);
                found = gradeBlock(blockOf(pointers), candidates);
            }
            passFound += found;
            int redundant = 0, blocked = 0, aborted = 0, failed = 0;
            for (auto& slot : slots)
                for (size_t k = 0; k < slot.faults.size(); k++) {
                    int h = slot.faults[k];
                    visits[h]++;
                    switch (slot.outcome[k]) {
                    case REDUNDANT: searchClass[h] = CLASS_RE; redundant++; break;
                    case BLOCKED: searchClass[h] = CLASS_BL; blocked++; break;
                    case ABORTED: searchClass[h] = CLASS_AB; aborted++; break;
                    case PRIMARY:
                        if (!detected[h]) {
                            unconfirmed++;
                            failed++;
                            if (++attempts[h] >= options.attempts) searchClass[h] = CLASS_AB;
                        }
                        break;
                    default: break;
                    }
                    if (visits[h] >= options.visits && !detected[h] && searchClass[h] == CLASS_NONE)
                        searchClass[h] = CLASS_AB;
                }
            refreshLive();
            say("deterministic: block %d, %zu cubes for %zu faults, detected %d of %zu, kept %zu, redundant %d, "
                "blocked %d, aborted %d, unconfirmed %d, %.1f s",
                blockNumber, candidates.size(), window.size(), found, remaining, patterns.size() - kept, redundant,
                blocked, aborted, failed, nowSeconds() - lapTime);
            blockNumber++;
        }
        if (passFound == 0) break;
    }
    for (auto& search : searches) {
        searchBacktracks += search->backtracks;
        searchUnproved += search->unprovedAborts;
    }
    // Faults never offered again count as aborted
    for (int h : live)
        if (searchClass[h] == CLASS_NONE) searchClass[h] = CLASS_AB;
    say("deterministic: %d blocks, %ld searches, %ld tests, %ld aborts (%ld searches ended without a proof), "
        "%ld untestable in the capture frame, %zu faults left, %.1f s",
        blockNumber, searchCalls, searchTests, searchAborts, searchUnproved, searchUntestable, live.size(),
        nowSeconds() - lapTime);
}

// Reverse order compaction, then the forward pass that gives the final figures
void Engine::finalPasses(bool compact) {
    const Circuit& c = circuit;
    std::vector<uint8_t> keep(patterns.size(), 1);
    auto blocksOver = [&](const std::vector<int>& order, auto&& visit) {
        size_t k = 0;
        while (k < order.size()) {
            std::vector<int> members;
            int pulses = patterns[order[k]].pulses, steps = patterns[order[k]].steps;
            while (k < order.size() && members.size() < 64 && patterns[order[k]].pulses == pulses &&
                   patterns[order[k]].steps == steps)
                members.push_back(order[k++]);
            visit(members);
        }
    };
    auto targetsOf = [&](const std::vector<int>& list) {
        std::vector<FaultTarget> targets;
        for (int h : list) {
            const Fault& fault = c.faults[heads[h]];
            targets.push_back(FaultTarget{c.sites[fault.site].node, fault.value});
        }
        return targets;
    };

    // Reverse pass over the faults found during generation
    if (compact && !patterns.empty()) {
        std::vector<int> order;
        for (int p = int(patterns.size()) - 1; p >= 0; p--) order.push_back(p);
        std::vector<int> open;
        for (size_t h = 0; h < heads.size(); h++) if (detected[h]) open.push_back(int(h));
        std::fill(keep.begin(), keep.end(), 0);
        blocksOver(order, [&](const std::vector<int>& members) {
            if (open.empty()) return;
            std::vector<const Pattern*> list;
            for (int p : members) list.push_back(&patterns[p]);
            machine.simulate(blockOf(list), good);
            std::vector<Detection> results;
            simulateFaults(good, targetsOf(open), results, simulators, options.threads);
            std::vector<int> still;
            for (size_t k = 0; k < open.size(); k++) {
                if (results[k].pattern >= 0) keep[members[results[k].pattern]] = 1;
                else still.push_back(open[k]);
            }
            open.swap(still);
        });
        size_t before = patterns.size();
        std::vector<Pattern> compacted;
        for (size_t p = 0; p < patterns.size(); p++)
            if (keep[p]) compacted.push_back(std::move(patterns[p]));
        patterns.swap(compacted);
        say("compaction: reverse pass kept %zu of %zu patterns, %zu detected faults not found again, %.1f s",
            patterns.size(), before, open.size(), nowSeconds() - lapTime);
    }

    // Forward pass: final detections and expected unloads
    finalPattern.assign(heads.size(), -1);
    finalCell.assign(heads.size(), -1);
    std::vector<int> open;
    for (size_t h = 0; h < heads.size(); h++)
        if (structural[h] == CLASS_NONE) open.push_back(int(h));
    std::vector<int> order(patterns.size());
    for (size_t p = 0; p < patterns.size(); p++) order[p] = int(p);
    maskedBits = unloadBits = poBits = maskedPoBits = 0;
    size_t mismatchedPatterns = 0, mismatchedPos = 0;
    blocksOver(order, [&](const std::vector<int>& members) {
        std::vector<const Pattern*> list;
        for (int p : members) list.push_back(&patterns[p]);
        machine.simulate(blockOf(list), good);
        const Word* last = good.frame(good.frames - 1);
        for (size_t k = 0; k < members.size(); k++) {
            Pattern& pattern = patterns[members[k]];
            pattern.unload.assign(c.scan.size(), 'X');
            for (size_t cell = 0; cell < c.scan.size(); cell++) {
                const Word& w = last[c.flops[c.scan[cell].dff].node];
                if ((w.one >> k) & 1) pattern.unload[cell] = '1';
                else if ((w.zero >> k) & 1) pattern.unload[cell] = '0';
                else maskedBits++;
            }
            unloadBits += c.scan.size();
            if (!pattern.givenUnload.empty() && pattern.givenUnload != pattern.unload) mismatchedPatterns++;

            // Expected outputs in the low phase of the last pulse, none for a reset pattern
            pattern.po.assign(c.pos.size(), 'X');
            if (good.strobe) {
                const Word* strobe = good.frame(lowFrame(good.pulses - 1));
                for (size_t k2 = 0; k2 < c.pos.size(); k2++) {
                    const Word& w = strobe[c.pos[k2].first];
                    if ((w.one >> k) & 1) pattern.po[k2] = '1';
                    else if ((w.zero >> k) & 1) pattern.po[k2] = '0';
                    else maskedPoBits++;
                }
                poBits += c.pos.size();
            }
            if (!pattern.givenPo.empty() && pattern.givenPo != pattern.po) mismatchedPos++;
        }
        if (open.empty()) return;
        std::vector<Detection> results;
        simulateFaults(good, targetsOf(open), results, simulators, options.threads);
        std::vector<int> still;
        for (size_t k = 0; k < open.size(); k++) {
            if (results[k].pattern >= 0) {
                finalPattern[open[k]] = members[results[k].pattern];
                finalCell[open[k]] = results[k].cell;
            } else {
                still.push_back(open[k]);
            }
        }
        open.swap(still);
    });

    // A latch whose gate pin is stuck at its closing value never opens and
    // holds one unknown value for good. The pattern set detects the fault if
    // it does so with the latch starting at 0 and with it starting at 1; the
    // later of the two first detections is the pattern by which it has.
    std::vector<int> shut;
    std::vector<int> shutLatch;
    for (int h : open) {
        const Fault& fault = c.faults[heads[h]];
        int node = c.sites[fault.site].node;
        if (c.fanoutStart[node + 1] - c.fanoutStart[node] != 1) continue;
        int reader = c.fanout[c.fanoutStart[node]];
        if (!isLatch(c.op[reader])) continue;
        const int32_t* in = c.faninsOf(reader);
        int closing = c.op[reader] == OP_LATCH1 ? 0 : 1;
        if (in[1] != node || in[0] == node || fault.value != closing) continue;
        shut.push_back(h);
        shutLatch.push_back(c.aux[reader]);
    }
    if (!shut.empty()) {
        std::vector<int> first[2];
        std::vector<int> cell[2];
        for (int value = 0; value < 2; value++) {
            first[value].assign(shut.size(), -1);
            cell[value].assign(shut.size(), -1);
            std::vector<int> pending(shut.size());
            for (size_t k = 0; k < shut.size(); k++) pending[k] = int(k);
            blocksOver(order, [&](const std::vector<int>& members) {
                if (pending.empty()) return;
                std::vector<const Pattern*> list;
                for (int p : members) list.push_back(&patterns[p]);
                machine.simulate(blockOf(list), good);
                std::vector<FaultTarget> targets;
                for (int k : pending) {
                    const Fault& fault = c.faults[heads[shut[k]]];
                    targets.push_back(FaultTarget{c.sites[fault.site].node, fault.value, shutLatch[k], value});
                }
                std::vector<Detection> results;
                simulateFaults(good, targets, results, simulators, options.threads);
                std::vector<int> still;
                for (size_t j = 0; j < pending.size(); j++) {
                    if (results[j].pattern >= 0) {
                        first[value][pending[j]] = members[results[j].pattern];
                        cell[value][pending[j]] = results[j].cell;
                    } else {
                        still.push_back(pending[j]);
                    }
                }
                pending.swap(still);
            });
        }
        size_t credited = 0;
        for (size_t k = 0; k < shut.size(); k++) {
            if (first[0][k] < 0 || first[1][k] < 0) continue;
            int value = first[0][k] > first[1][k] ? 0 : 1;
            finalPattern[shut[k]] = first[value][k];
            finalCell[shut[k]] = cell[value][k];
            credited++;
        }
        shutClosedLatches = credited;
        say("final: %zu of %zu collapsed faults that hold a latch shut detected with the latch at 0 and at 1",
            credited, shut.size());
    }
    if (options.shutGroups) {
        std::vector<int> rest;
        for (int h : open) if (finalPattern[h] < 0) rest.push_back(h);
        shutGroupPass(rest, [&](const std::function<void(const std::vector<int>&)>& visit) { blocksOver(order, visit); });
    }
    if (mismatchedPatterns) {
        unloadMismatch = true;
        say("error: %zu patterns have an unload that differs from the good machine simulation", mismatchedPatterns);
    }
    if (mismatchedPos) {
        poMismatch = true;
        say("error: %zu patterns have po values that differ from the good machine simulation", mismatchedPos);
    }
    size_t found = 0;
    for (size_t h = 0; h < heads.size(); h++) found += finalPattern[h] >= 0;
    say("final: %zu patterns, %zu collapsed faults detected, %zu of %zu unload bits and %zu of %zu po bits masked, "
        "%.1f s",
        patterns.size(), found, maskedBits, unloadBits, maskedPoBits, poBits, nowSeconds() - lapTime);
}

// With --shut-groups 1: a fault that holds one or more latches shut (their gate
// at the closing value whatever the other sources are) leaves each of them
// at one unknown value for good. If the patterns find it with one of those
// latches starting at 0 and also at 1, every other one being X, they detect it
// whatever the latches hold. Up to four latches of each fault are tried.
void Engine::shutGroupPass(const std::vector<int>& candidates,
                           const std::function<void(const std::function<void(const std::vector<int>&)>&)>& blocks) {
    const Circuit& c = circuit;
    std::vector<Word> known(size_t(c.nodeCount));
    std::vector<uint32_t> mark(size_t(c.nodeCount), 0);
    uint32_t tick = 0;
    std::vector<int> faults;
    std::vector<std::vector<int>> groups;
    for (int h : candidates) {
        const Fault& fault = c.faults[heads[h]];
        int node = c.sites[fault.site].node;
        tick++;
        known[node] = wordConst(fault.value);
        mark[node] = tick;
        std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
        std::vector<int> shut;
        bool overflow = false;
        size_t visited = 0;
        auto push = [&](int from) {
            for (uint32_t k = c.fanoutStart[from]; k < c.fanoutStart[from + 1]; k++) queue.push(c.fanout[k]);
        };
        push(node);
        int last = -1;
        while (!queue.empty()) {
            int m = queue.top();
            queue.pop();
            if (m == last) continue;
            last = m;
            if (++visited > 4096) { overflow = true; break; }
            uint8_t op = c.op[m];
            if (op == OP_DFF || mark[m] == tick) continue;
            const int32_t* in = c.faninsOf(m);
            if (isLatch(op)) {
                int closing = op == OP_LATCH1 ? 0 : 1;
                if (mark[in[1]] == tick && known[in[1]].one == wordConst(closing).one &&
                    known[in[1]].zero == wordConst(closing).zero)
                    shut.push_back(c.aux[m]);
                continue;
            }
            auto get = [&](int id, uint64_t& one, uint64_t& zero) {
                if (mark[id] == tick) { one = known[id].one; zero = known[id].zero; }
                else { one = 0; zero = 0; }
            };
            Word result;
            evaluateOp<uint64_t, ALL>(op, in, c.faninCount(m), get, result.one, result.zero);
            if ((result.one | result.zero) != ALL) continue;
            known[m] = result;
            mark[m] = tick;
            push(m);
        }
        if (overflow || shut.empty()) continue;
        std::sort(shut.begin(), shut.end());
        faults.push_back(h);
        groups.push_back(shut);
    }
    size_t credited = 0;
    std::vector<int> pending(faults.size());
    for (size_t k = 0; k < faults.size(); k++) pending[k] = int(k);
    for (size_t round = 0; round < 4 && !pending.empty(); round++) {
        std::vector<int> tried;
        for (int k : pending) if (round < groups[k].size()) tried.push_back(k);
        if (tried.empty()) break;
        std::vector<int> first(2 * tried.size(), -1), cell(2 * tried.size(), -1);
        std::vector<int> open(2 * tried.size());
        for (size_t j = 0; j < open.size(); j++) open[j] = int(j);
        blocks([&](const std::vector<int>& members) {
            if (open.empty()) return;
            std::vector<const Pattern*> list;
            for (int p : members) list.push_back(&patterns[p]);
            machine.simulate(blockOf(list), good);
            std::vector<FaultTarget> targets;
            for (int j : open) {
                int k = tried[size_t(j / 2)];
                const Fault& fault = c.faults[heads[faults[size_t(k)]]];
                targets.push_back(FaultTarget{c.sites[fault.site].node, fault.value, groups[size_t(k)][round], j % 2});
            }
            std::vector<Detection> results;
            simulateFaults(good, targets, results, simulators, options.threads);
            std::vector<int> still;
            for (size_t i = 0; i < open.size(); i++) {
                if (results[i].pattern >= 0) {
                    first[size_t(open[i])] = members[results[i].pattern];
                    cell[size_t(open[i])] = results[i].cell;
                } else {
                    still.push_back(open[i]);
                }
            }
            open.swap(still);
        });
        std::vector<int> next;
        for (size_t j = 0; j < tried.size(); j++) {
            int k = tried[j];
            if (first[2 * j] >= 0 && first[2 * j + 1] >= 0) {
                size_t pick = first[2 * j] > first[2 * j + 1] ? 2 * j : 2 * j + 1;
                finalPattern[faults[size_t(k)]] = first[pick];
                finalCell[faults[size_t(k)]] = cell[pick];
                credited++;
            } else {
                next.push_back(k);
            }
        }
        for (int k : pending) if (round >= groups[size_t(k)].size()) next.push_back(k);
        std::sort(next.begin(), next.end());
        next.erase(std::unique(next.begin(), next.end()), next.end());
        pending.swap(next);
    }
    shutGroupFaults = credited;
    say("final: %zu of %zu collapsed faults that hold latches shut detected with one of them at 0 and at 1",
        credited, faults.size());
}

// Final classes in the order of precedence
int Engine::classify(bool graded) {
    const Circuit& c = circuit;
    headClass.assign(heads.size(), CLASS_NONE);
    for (size_t h = 0; h < heads.size(); h++) {
        const Fault& fault = c.faults[heads[h]];
        const Site& site = c.sites[fault.site];
        uint8_t& result = headClass[h];
        if (finalPattern[h] >= 0) {
            result = CLASS_DT;
            if (searchClass[h] == CLASS_RE) redundantDetected++;
        }
        else if (structural[h] != CLASS_NONE) result = structural[h];
        else if (!graded) result = CLASS_ND;
        else if (searchClass[h] == CLASS_RE) result = CLASS_RE;
        else if (site.region == 1) result = CLASS_TK;
        else if (shadow[site.node]) result = CLASS_MS;
        else if (searchClass[h] == CLASS_BL) result = CLASS_BL;
        else if (searchClass[h] == CLASS_AB || searchClass[h] == CLASS_NONE) result = CLASS_AB;
    }
    faultClass.assign(c.faults.size(), CLASS_NONE);
    long missing = 0;
    for (size_t f = 0; f < c.faults.size(); f++) {
        faultClass[f] = c.faults[f].chain ? CLASS_DC : headClass[headIndex[f]];
        if (faultClass[f] == CLASS_NONE) missing++;

        // Keep tied and unused for the faults whose own site is so
        // A member of such a class is untestable because it is equivalent to
        // that fault, which makes it blocked rather than tied or unused.
        if (faultClass[f] == CLASS_TI || faultClass[f] == CLASS_UU) {
            if (ownStructural[f] != faultClass[f]) faultClass[f] = CLASS_BL;
        }
    }
    if (redundantDetected) say("warning: %ld faults proved redundant were detected by the phase model", redundantDetected);
    if (missing) {
        say("error: %ld faults have no class", missing);
        return 1;
    }
    return 0;
}

int Engine::generate() {
    const Circuit& c = circuit;
    say("circuit %s: %d nodes, %d levels, %zu flops (%zu scan), %zu latches, %zu macros, %zu free inputs, %zu clocks, "
        "%zu faults",
        c.name.c_str(), c.nodeCount, c.maxLevel, c.flops.size(), c.scan.size(), c.latches.size(), c.macros.size(),
        c.freeInputs.size(), c.clocks.size(), c.faults.size());
    machine.shiftLatches = options.shiftLatches != 0;
    machine.prepare();
    if (machine.shiftLatches) say("setup: %d latches fixed by the shift values after the load", machine.shiftKnownLatches);
    say("setup: %zu steps, %d flops and %d latches clocked in shift", c.setup.size(), machine.shiftClockedFlops,
        machine.shiftClockedLatches);
    for (int t = 0; t < std::max(1, options.threads); t++) simulators.emplace_back(new FaultSimulator(c));
    structuralClasses();
    localRedundancy();
    say("setup and classes: %.1f s", lap("classes"));
    randomPhase();
    lap("random");
    templatePhase();
    lap("templates");
    deterministicPhase();
    lap("deterministic");
    finalPasses(true);
    lap("compaction");
    int status = classify(true);
    writePatterns();
    writeFaults();
    writeSummary(true);
    lap("output");
    say("done in %.1f s, peak memory %ld MB", nowSeconds() - startTime, peakMemoryMegabytes());
    return status;
}

int Engine::faultsim() {
    const Circuit& c = circuit;
    say("circuit %s: %d nodes, %zu scan cells, %zu faults", c.name.c_str(), c.nodeCount, c.scan.size(), c.faults.size());
    machine.shiftLatches = options.shiftLatches != 0;
    machine.prepare();
    if (machine.shiftLatches) say("setup: %d latches fixed by the shift values after the load", machine.shiftKnownLatches);
    for (int t = 0; t < std::max(1, options.threads); t++) simulators.emplace_back(new FaultSimulator(c));
    structuralClasses();
    lap("classes");
    if (!readPatterns()) return 1;
    say("patterns: %zu read from %s", patterns.size(), options.patterns.c_str());
    lap("read patterns");
    finalPasses(false);
    lap("fault simulation");
    int status = classify(false);
    writeFaults();
    writeSummary(false);
    lap("output");
    if (unloadMismatch || poMismatch) status = 1;
    say("done in %.1f s, peak memory %ld MB", nowSeconds() - startTime, peakMemoryMegabytes());
    return status;
}
