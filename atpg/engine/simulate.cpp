// Phase model and fault simulation
#include "simulate.h"

#include <algorithm>
#include <atomic>
#include <cstdio>
#include <thread>

namespace {

// Value of one pattern bit: 0, 1 or 2 for X
inline int bitOf(const Word& word, int bit) {
    if ((word.one >> bit) & 1) return 1;
    if ((word.zero >> bit) & 1) return 0;
    return 2;
}

inline void setBit(Word& word, int bit, int value) {
    uint64_t mask = 1ull << bit;
    word.one &= ~mask;
    word.zero &= ~mask;
    if (value == 1) word.one |= mask;
    if (value == 0) word.zero |= mask;
}

MacroState unknownMacro() {
    MacroState state;
    for (auto& word : state.read) word = wordX();
    return state;
}

MacroInputs macroInputsFrom(const Macro& macro, const Word* values) {
    MacroInputs in;
    in.clk = values[macro.clk];
    in.ce = values[macro.ce];
    in.we = values[macro.we];
    for (int k = 0; k < 8; k++) in.addr[k] = values[macro.addr[k]];
    for (int k = 0; k < 32; k++) in.wd[k] = values[macro.wd[k]];
    return in;
}

const Word ONE_WORD{ALL, 0};

}  // namespace

// Macro update at the high phase of a pulse
void updateMacro(MacroState& state, const MacroInputs& in, const Word& clkHigh, uint64_t valid) {
    uint64_t edge = in.clk.zero & clkHigh.one & valid;
    uint64_t maybe = ~in.clk.one & ~clkHigh.zero & ~edge & valid;
    uint64_t active = edge | maybe;
    while (active) {
        int p = __builtin_ctzll(active);
        active &= active - 1;
        bool sure = (edge >> p) & 1;
        int ce = bitOf(in.ce, p), we = bitOf(in.we, p);
        int address = 0;
        bool known = true;
        for (int k = 0; k < 8; k++) {
            int bit = bitOf(in.addr[k], p);
            if (bit == 2) known = false;
            else address |= bit << k;
        }
        auto first = std::lower_bound(state.memory.begin(), state.memory.end(), p,
                                      [](const MemoryEntry& e, int pattern) { return e.pattern < pattern; });
        auto last = first;
        while (last != state.memory.end() && last->pattern == p) ++last;
        auto find = [&](int where) {
            for (auto it = first; it != last; ++it)
                if (it->address == where) return it;
            return state.memory.end();
        };

        // Decide the read register and the memory effect
        uint32_t readOne = 0, readZero = 0;
        bool write = false, spoil = false;
        if (ce == 1 && we == 0 && known) {
            auto entry = find(address);
            if (entry != state.memory.end()) { readOne = entry->one; readZero = entry->zero; }
        } else if (ce == 1 && we == 1 && known) {
            write = true;
        } else if (ce != 0) {
            spoil = we != 0;
        }
        for (int b = 0; b < 32; b++) {
            int bit = (readOne >> b) & 1 ? 1 : (readZero >> b) & 1 ? 0 : 2;
            if (!sure && bitOf(state.read[b], p) != bit) bit = 2;
            setBit(state.read[b], p, bit);
        }
        if (spoil) {
            state.memory.erase(first, last);
        } else if (write) {
            uint32_t one = 0, zero = 0;
            for (int b = 0; b < 32; b++) {
                one |= uint32_t((in.wd[b].one >> p) & 1) << b;
                zero |= uint32_t((in.wd[b].zero >> p) & 1) << b;
            }
            auto entry = find(address);
            if (!sure) {
                uint32_t oldOne = entry != state.memory.end() ? entry->one : 0;
                uint32_t oldZero = entry != state.memory.end() ? entry->zero : 0;
                one &= oldOne;
                zero &= oldZero;
            }
            if (entry != state.memory.end()) {
                if (one | zero) { entry->one = one; entry->zero = zero; }
                else state.memory.erase(entry);
            } else if (one | zero) {
                auto at = first;
                while (at != last && at->address < address) ++at;
                state.memory.insert(at, MemoryEntry{uint8_t(p), uint8_t(address), one, zero});
            }
        }
    }
}

bool sameMacroState(const MacroState& a, const MacroState& b, uint64_t valid) {
    for (int k = 0; k < 32; k++)
        if (wordDiffer(a.read[k], b.read[k]) & valid) return false;
    return a.memory == b.memory;
}

Machine::Machine(const Circuit& circuit) : circuit(circuit) {}

// Evaluate every non-source node in level order
void Machine::evaluate(Word* v, const Word* latchStored) const {
    const Circuit& c = circuit;
    auto get = [v](int id, uint64_t& one, uint64_t& zero) {
        one = v[id].one;
        zero = v[id].zero;
    };
    for (int n = c.sourceCount; n < c.nodeCount; n++) {
        uint8_t op = c.op[n];
        const int32_t* in = c.faninsOf(n);
        if (isLatch(op)) {
            v[n] = latchValue(op == OP_LATCH1, v[in[0]], v[in[1]], latchStored[c.aux[n]]);
            continue;
        }
        evaluateOp<uint64_t, ALL>(op, in, c.faninCount(n), get, v[n].one, v[n].zero);
    }
}

void Machine::setSources(Word* v, const std::vector<Word>& inputs, const std::vector<Word>& flopState,
                         const std::vector<MacroState>* macros) const {
    const Circuit& c = circuit;
    for (int n = 0; n < c.sourceCount; n++) {
        switch (c.op[n]) {
        case OP_PI: v[n] = inputs[c.aux[n]]; break;
        case OP_C0: v[n] = wordConst(0); break;
        case OP_C1: v[n] = wordConst(1); break;
        case OP_DFF: v[n] = flopState[c.aux[n]]; break;
        case OP_RAMOUT:
            v[n] = macros ? (*macros)[c.aux[n] / 32].read[c.aux[n] % 32] : wordX();
            break;
        default: break;
        }
    }
}

// Run the setup sequence and derive the state after the load
void Machine::prepare() {
    const Circuit& c = circuit;
    size_t nodes = size_t(c.nodeCount);
    std::vector<Word> low(nodes), high(nodes);
    std::vector<Word> flopState(c.flops.size(), wordX());
    std::vector<Word> latchStored(c.latches.size(), wordX());
    std::vector<Word> held(c.inputs.size(), wordX());

    auto storeLatches = [&](const std::vector<Word>& values) {
        for (size_t l = 0; l < c.latches.size(); l++) latchStored[l] = values[c.latches[l]];
    };
    // Every port pulsed in some step is a clock of the setup, low outside its pulses
    std::vector<int> setupClocks = c.clocks;
    for (const SetupStep& step : c.setup)
        for (int k : step.pulses)
            if (std::find(setupClocks.begin(), setupClocks.end(), k) == setupClocks.end()) setupClocks.push_back(k);
    for (const SetupStep& step : c.setup) {
        for (auto& [input, value] : step.values) held[input] = wordConst(value);
        std::vector<Word> inputs = held;
        for (int k : setupClocks) inputs[k] = wordConst(0);
        setSources(low.data(), inputs, flopState, nullptr);
        evaluate(low.data(), latchStored.data());
        storeLatches(low);
        if (step.pulses.empty()) continue;
        for (int k : step.pulses) inputs[k] = wordConst(1);
        setSources(high.data(), inputs, flopState, nullptr);
        evaluate(high.data(), latchStored.data());
        for (size_t i = 0; i < c.flops.size(); i++) {
            const Flop& f = c.flops[i];
            flopState[i] = flopNext(flopState[i], low[f.d], low[f.clk], high[f.clk],
                                    f.setn >= 0 ? high[f.setn] : ONE_WORD, f.resetn >= 0 ? high[f.resetn] : ONE_WORD);
        }
        setSources(high.data(), inputs, flopState, nullptr);
        evaluate(high.data(), latchStored.data());
        storeLatches(high);
    }

    // Find the state elements that shifting clocks
    std::vector<Word> shift(c.inputs.size(), wordX());
    for (size_t k = 0; k < c.inputs.size(); k++)
        if (c.inputs[k].shiftValue >= 0) shift[k] = wordConst(c.inputs[k].shiftValue);
    for (int k : c.clocks) shift[k] = wordConst(0);
    // The high phase sees the latches as the low phase left them, so that a
    // clock gate's enable latch opens the gate that it controls.
    setSources(low.data(), shift, flopState, nullptr);
    evaluate(low.data(), latchStored.data());
    std::vector<Word> lowStored = latchStored;
    for (size_t l = 0; l < c.latches.size(); l++) lowStored[l] = low[c.latches[l]];
    for (int k : c.clocks) shift[k] = wordConst(1);
    setSources(high.data(), shift, flopState, nullptr);
    evaluate(high.data(), lowStored.data());
    auto clocked = [&](int node) {
        int a = bitOf(low[node], 0), b = bitOf(high[node], 0);
        return a == 2 || b == 2 || a != b;
    };
    loadFlop = flopState;
    loadLatch = latchStored;
    shiftClockedFlops = shiftClockedLatches = 0;
    std::vector<char> latchClocked(c.latches.size(), 0);
    for (size_t i = 0; i < c.flops.size(); i++)
        if (clocked(c.flops[i].clk)) { loadFlop[i] = wordX(); shiftClockedFlops++; }
    for (size_t l = 0; l < c.latches.size(); l++)
        if (clocked(c.faninsOf(c.latches[l])[1])) { loadLatch[l] = wordX(); shiftClockedLatches++; latchClocked[l] = 1; }

    // With --shift-latches 1: a latch that is open in the shift's low phase
    // takes its input there in every shift cycle; where the shift values
    // alone fix that input (a clock gate's enable latch with the scan enable
    // at 1), it holds that value after the load, whatever the flops held.
    shiftCone.clear();
    if (!shiftLatches) return;
    for (int k : c.clocks) shift[k] = wordConst(0);
    setSources(low.data(), shift, loadFlop, nullptr);
    evaluate(low.data(), loadLatch.data());
    shiftKnownLatches = 0;
    shiftCone.assign(nodes, {});
    const std::vector<Word> storedInShift = loadLatch;
    std::vector<uint32_t> seen(nodes, 0), overlayMark(nodes, 0);
    std::vector<Word> overlay(nodes);
    uint32_t overlayTick = 0;
    std::vector<int> stack, cone;
    for (size_t l = 0; l < c.latches.size(); l++) {
        if (!latchClocked[l]) continue;
        const int latch = c.latches[l];
        const Word good = low[latch];
        if ((good.one | good.zero) != ALL) continue;
        loadLatch[l] = good;
        shiftKnownLatches++;
        // The shift is not fault-simulated. A fault in the latch's input cone
        // that changes what it takes there, with every shift-clocked flop
        // and latch at X, starts the faulty machine with the latch at X.
        uint32_t mark = uint32_t(shiftKnownLatches);
        stack.assign(1, latch);
        cone.clear();
        seen[latch] = mark;
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            cone.push_back(n);
            if (isSource(c.op[n])) continue;
            const int32_t* in = c.faninsOf(n);
            for (int k = 0; k < c.faninCount(n); k++)
                if (in[k] >= 0 && seen[in[k]] != mark) { seen[in[k]] = mark; stack.push_back(in[k]); }
        }
        std::sort(cone.begin(), cone.end());
        for (int n : cone) {
            // A flop or macro output is X in this evaluation already
            if (c.op[n] == OP_DFF || c.op[n] == OP_RAMOUT) continue;
            for (int stuck = 0; stuck < 2; stuck++) {
                const Word forced = wordConst(stuck);
                if (low[n].one == forced.one && low[n].zero == forced.zero) continue;
                overlayTick++;
                overlay[n] = forced;
                overlayMark[n] = overlayTick;
                auto get = [&](int id, uint64_t& one, uint64_t& zero) {
                    const Word& w = overlayMark[id] == overlayTick ? overlay[id] : low[id];
                    one = w.one;
                    zero = w.zero;
                };
                for (int m : cone) {
                    if (m <= n || isSource(c.op[m])) continue;
                    const int32_t* in = c.faninsOf(m);
                    Word result;
                    if (isLatch(c.op[m])) {
                        Word d, g;
                        get(in[0], d.one, d.zero);
                        get(in[1], g.one, g.zero);
                        result = latchValue(c.op[m] == OP_LATCH1, d, g, storedInShift[c.aux[m]]);
                    } else {
                        evaluateOp<uint64_t, ALL>(c.op[m], in, c.faninCount(m), get, result.one, result.zero);
                    }
                    overlay[m] = result;
                    overlayMark[m] = overlayTick;
                }
                const Word& faulty = overlayMark[latch] == overlayTick ? overlay[latch] : low[latch];
                if (faulty.one != good.one || faulty.zero != good.zero) shiftCone[n].push_back(int(2 * l + stuck));
            }
        }
    }
}

// Good machine simulation of one block, keeping every frame
void Machine::simulate(const PatternBlock& block, GoodBlock& good) const {
    const Circuit& c = circuit;
    good.pulses = block.pulses;
    good.frames = frameCount(block.pulses);
    good.nodes = size_t(c.nodeCount);
    good.valid = block.valid();
    good.strobe = block.steps == nullptr;
    good.values.resize(size_t(good.frames) * good.nodes);
    good.macroAfter.assign(block.pulses, {});

    // Load high phase: shift values, clocks high, free inputs X
    std::vector<Word> inputs(c.inputs.size(), wordX());
    for (size_t k = 0; k < c.inputs.size(); k++)
        if (c.inputs[k].shiftValue >= 0) inputs[k] = wordConst(c.inputs[k].shiftValue);
    for (int k : c.clocks) inputs[k] = wordConst(1);
    std::vector<Word> flopState = loadFlop;
    for (size_t cell = 0; cell < c.scan.size(); cell++) flopState[c.scan[cell].dff] = block.load[cell];
    std::vector<Word> latchStored = loadLatch;
    good.latchInitial = loadLatch;
    good.shiftCone = shiftCone.empty() ? nullptr : &shiftCone;
    std::vector<MacroState> macros(c.macros.size(), unknownMacro());
    Word* v = good.frame(0);
    setSources(v, inputs, flopState, &macros);
    evaluate(v, latchStored.data());
    for (size_t l = 0; l < c.latches.size(); l++) latchStored[l] = v[c.latches[l]];

    // Capture inputs
    for (size_t k = 0; k < c.inputs.size(); k++) {
        const PrimaryInput& input = c.inputs[k];
        inputs[k] = input.role == PI_CONSTRAINED ? wordConst(input.captureValue) : wordX();
    }
    for (size_t k = 0; k < c.freeInputs.size(); k++) inputs[c.freeInputs[k]] = block.free[k];
    for (int k : c.clocks) inputs[k] = wordConst(0);
    const std::vector<Word> capture = inputs;

    for (int p = 0; p < block.pulses; p++) {
        // Low phase, with a reset step's own values over the capture values
        const SetupStep* step = block.steps ? &(*block.steps)[p] : nullptr;
        if (step) {
            inputs = capture;
            for (auto& [input, value] : step->values) inputs[input] = wordConst(value);
            for (int k : step->pulses) inputs[k] = wordConst(0);
        } else {
            for (int k : c.clocks) inputs[k] = wordConst(0);
        }
        Word* low = good.frame(lowFrame(p));
        setSources(low, inputs, flopState, &macros);
        evaluate(low, latchStored.data());
        for (size_t l = 0; l < c.latches.size(); l++) latchStored[l] = low[c.latches[l]];

        // High phase with the old state. A reset step without a pulse repeats its low phase here,
        // so that the asynchronous pins still act.
        if (step) {
            for (int k : step->pulses) inputs[k] = wordConst(1);
        } else {
            for (size_t k = 0; k < c.clocks.size(); k++) inputs[c.clocks[k]] = Word{block.clock[k], ~block.clock[k]};
        }
        Word* high = good.frame(lowFrame(p) + 1);
        setSources(high, inputs, flopState, &macros);
        evaluate(high, latchStored.data());

        // Clock edges and asynchronous pins
        for (size_t i = 0; i < c.flops.size(); i++) {
            const Flop& f = c.flops[i];
            flopState[i] = flopNext(flopState[i], low[f.d], low[f.clk], high[f.clk],
                                    f.setn >= 0 ? high[f.setn] : ONE_WORD, f.resetn >= 0 ? high[f.resetn] : ONE_WORD);
        }
        for (size_t m = 0; m < c.macros.size(); m++)
            updateMacro(macros[m], macroInputsFrom(c.macros[m], low), high[c.macros[m].clk], good.valid);
        good.macroAfter[p] = macros;

        // Settled high phase with the new state
        Word* settle = good.frame(lowFrame(p) + 2);
        setSources(settle, inputs, flopState, &macros);
        evaluate(settle, latchStored.data());
        for (size_t l = 0; l < c.latches.size(); l++) latchStored[l] = settle[c.latches[l]];
    }
}

FaultSimulator::FaultSimulator(const Circuit& circuit) : circuit(circuit) {
    size_t nodes = size_t(circuit.nodeCount);
    scheduleMask.resize(nodes);
    for (size_t n = 0; n < nodes; n++)
        scheduleMask[n] = circuit.reach[n] | (isLatch(circuit.op[n]) ? (REACH_LATCH | REACH_STATE) : 0);
    value.resize(nodes);
    valueMark.assign(nodes, 0);
    queueMark.assign(nodes, 0);
    bucket.resize(size_t(circuit.maxLevel) + 1);
    size_t flops = circuit.flops.size();
    flopValue.resize(flops);
    flopMark.assign(flops, 0);
    touchMark.assign(flops, 0);
    touchHighMark.assign(flops, 0);
    candidateMark.assign(flops, 0);
    savedD.resize(flops);
    savedClk.resize(flops);
    latchValueFaulty.resize(circuit.latches.size());
    latchMark.assign(circuit.latches.size(), 0);
    size_t macros = circuit.macros.size();
    macroValue.resize(macros);
    macroMark.assign(macros, 0);
    macroTouchMark.assign(macros, 0);
    macroTouchHighMark.assign(macros, 0);
    macroCandidateMark.assign(macros, 0);
    savedMacroInputs.resize(macros);
}

void FaultSimulator::resetMarks() {
    std::fill(valueMark.begin(), valueMark.end(), 0);
    std::fill(queueMark.begin(), queueMark.end(), 0);
    for (auto* marks : {&flopMark, &touchMark, &touchHighMark, &candidateMark, &latchMark, &macroMark,
                        &macroTouchMark, &macroTouchHighMark, &macroCandidateMark})
        std::fill(marks->begin(), marks->end(), 0);
    tick = 1;
}

uint32_t FaultSimulator::nextTick() { return ++tick; }

void FaultSimulator::schedule(int node) {
    if (queueMark[node] == frameTick) return;
    queueMark[node] = frameTick;
    int level = circuit.level[node];
    bucket[level].push_back(node);
    if (level < lowLevel) lowLevel = level;
    if (level > highLevel) highLevel = level;
}

// Schedule the readers of a node whose faulty value differs from the good one
void FaultSimulator::propagateFrom(int node) {
    const Circuit& c = circuit;
    for (uint32_t k = c.fanoutStart[node]; k < c.fanoutStart[node + 1]; k++) {
        int m = c.fanout[k];
        if (c.op[m] == OP_DFF) {
            if (touching) {
                int flop = c.aux[m];
                if (lowPhase) {
                    if (touchMark[flop] != touchTick) { touchMark[flop] = touchTick; touched.push_back(flop); }
                } else if (touchHighMark[flop] != touchHighTick) {
                    touchHighMark[flop] = touchHighTick;
                    touchedHigh.push_back(flop);
                }
            }
            continue;
        }
        if (scheduleMask[m] & frameMask) schedule(m);
    }
    if (touching) {
        for (uint32_t k = c.macroUseStart[node]; k < c.macroUseStart[node + 1]; k++) {
            int macro = c.macroUse[k];
            if (lowPhase) {
                if (macroTouchMark[macro] != touchTick) { macroTouchMark[macro] = touchTick; macroTouched.push_back(macro); }
            } else if (macroTouchHighMark[macro] != touchHighTick) {
                macroTouchHighMark[macro] = touchHighTick;
                macroTouchedHigh.push_back(macro);
            }
        }
    }
}

Detection FaultSimulator::run(const GoodBlock& good, int site, int stuck, int latch, int initial) {
    const Circuit& c = circuit;
    if (tick > 0xF0000000u) resetMarks();
    Detection detection;
    const uint64_t valid = good.valid;
    const Word stuckWord = wordConst(stuck);
    flopGeneration = nextTick();
    latchGeneration = nextTick();
    macroGeneration = nextTick();
    flopList.clear();
    latchList.clear();
    macroList.clear();
    auto getFaulty = [this](int id, uint64_t& one, uint64_t& zero) {
        const Word& w = valueMark[id] == frameTick ? value[id] : goodFrame[id];
        one = w.one;
        zero = w.zero;
    };
    const int siteFlop = c.op[site] == OP_DFF ? c.aux[site] : -1;
    const int cells = int(c.scan.size());
    auto consider = [&](uint64_t bits, int cell) {
        bits &= valid;
        if (!bits) return;
        int p = __builtin_ctzll(bits);
        if (detection.pattern < 0 || p < detection.pattern || (p == detection.pattern && cell < detection.cell)) {
            detection.pattern = p;
            detection.cell = cell;
        }
    };

    // Latches whose load value the fault may have changed in the shift start at X
    if (good.shiftCone)
        for (int code : (*good.shiftCone)[site]) {
            int l = code >> 1;
            if ((code & 1) != stuck || latchMark[l] == latchGeneration) continue;
            latchMark[l] = latchGeneration;
            latchValueFaulty[l] = wordX();
            latchList.push_back(l);
        }
    if (latch >= 0) {
        if (latchMark[latch] != latchGeneration) latchList.push_back(latch);
        latchMark[latch] = latchGeneration;
        latchValueFaulty[latch] = wordConst(initial);
    }

    for (int f = 0; f < good.frames; f++) {
        int pulse = f == 0 ? -1 : (f - 1) / 3;
        FrameKind kind = f == 0 ? FRAME_LOAD : FrameKind(1 + (f - 1) % 3);
        bool last = pulse == good.pulses - 1;
        if (kind == FRAME_SETTLE && last) break;
        bool strobe = good.strobe && last && kind == FRAME_LOW;
        frameMask = kind == FRAME_LOW ? REACH_STATE : kind == FRAME_HIGH ? REACH_CLOCK : REACH_LATCH;
        if (strobe) frameMask |= REACH_PO;
        lowPhase = kind == FRAME_LOW;
        touching = kind == FRAME_LOW || kind == FRAME_HIGH;
        poHits.clear();
        goodFrame = good.frame(f);
        frameTick = nextTick();
        if (kind == FRAME_LOW) {
            touchTick = nextTick();
            touched.clear();
            macroTouched.clear();
        } else if (kind == FRAME_HIGH) {
            touchHighTick = nextTick();
            touchedHigh.clear();
            macroTouchedHigh.clear();
        }
        lowLevel = int(bucket.size());
        highLevel = -1;

        // Seed the site and the state that differs
        value[site] = stuckWord;
        valueMark[site] = frameTick;
        if (wordDiffer(stuckWord, goodFrame[site]) & valid) {
            if (c.firstPo[site] >= 0) poHits.push_back(site);
            propagateFrom(site);
        }
        for (int i : flopList) {
            int node = c.flops[i].node;
            if (node == site) continue;
            value[node] = flopValue[i];
            valueMark[node] = frameTick;
            if (c.firstPo[node] >= 0) poHits.push_back(node);
            propagateFrom(node);
        }
        for (int m : macroList) {
            for (int b = 0; b < 32; b++) {
                int node = c.macros[m].out[b];
                if (node < 0 || node == site) continue;
                if (!(wordDiffer(macroValue[m].read[b], goodFrame[node]) & valid)) continue;
                value[node] = macroValue[m].read[b];
                valueMark[node] = frameTick;
                if (c.firstPo[node] >= 0) poHits.push_back(node);
                propagateFrom(node);
            }
        }
        for (int l : latchList) {
            int node = c.latches[l];
            if (node != site && (scheduleMask[node] & frameMask)) schedule(node);
        }

        // Propagate in level order
        changedLatches.clear();
        for (int level = lowLevel; level <= highLevel; level++) {
            auto& list = bucket[level];
            for (size_t k = 0; k < list.size(); k++) {
                int n = list[k];
                if (n == site) continue;
                uint8_t op = c.op[n];
                const int32_t* in = c.faninsOf(n);
                Word result;
                if (isLatch(op)) {
                    int l = c.aux[n];
                    // The good stored value is the latch output of the last storing frame
                    Word stored;
                    if (latchMark[l] == latchGeneration) stored = latchValueFaulty[l];
                    else if (kind == FRAME_LOAD) stored = good.latchInitial[l];
                    else stored = good.frame(kind == FRAME_SETTLE ? f - 2 : f - 1)[n];
                    result = latchValue(op == OP_LATCH1, faulty(in[0]), faulty(in[1]), stored);
                } else {
                    evaluateOp<uint64_t, ALL>(op, in, c.faninCount(n), getFaulty, result.one, result.zero);
                }
                if (wordDiffer(result, goodFrame[n]) & valid) {
                    value[n] = result;
                    valueMark[n] = frameTick;
                    if (isLatch(op)) changedLatches.push_back(c.aux[n]);
                    if (c.firstPo[n] >= 0) poHits.push_back(n);
                    propagateFrom(n);
                }
            }
            list.clear();
        }

        // Strobe the primary outputs before the last capture edge
        if (strobe)
            for (int n : poHits) consider(wordHardDiffer(value[n], goodFrame[n]), cells + c.firstPo[n]);

        // Store latches after the load, low and settled phases
        if (kind != FRAME_HIGH) {
            latchGeneration = nextTick();
            latchList.clear();
            for (int l : changedLatches) {
                latchValueFaulty[l] = value[c.latches[l]];
                latchMark[l] = latchGeneration;
                latchList.push_back(l);
            }
        }

        // Keep the low phase inputs of the flops and macros that saw a difference
        if (kind == FRAME_LOW) {
            for (int i : touched) {
                savedD[i] = faulty(c.flops[i].d);
                savedClk[i] = faulty(c.flops[i].clk);
            }
            for (int m : macroTouched) {
                const Macro& macro = c.macros[m];
                MacroInputs& in = savedMacroInputs[m];
                in.clk = faulty(macro.clk);
                in.ce = faulty(macro.ce);
                in.we = faulty(macro.we);
                for (int k = 0; k < 8; k++) in.addr[k] = faulty(macro.addr[k]);
                for (int k = 0; k < 32; k++) in.wd[k] = faulty(macro.wd[k]);
            }
        }
        if (kind != FRAME_HIGH) continue;

        // Clock the faulty flops
        const Word* low = good.frame(f - 1);
        const Word* settle = good.frame(f + 1);
        uint32_t candidateTick = nextTick();
        uint32_t generation = nextTick();
        nextFlopList.clear();
        auto clockFlop = [&](int i) {
            if (candidateMark[i] == candidateTick) return;
            candidateMark[i] = candidateTick;
            const Flop& flop = c.flops[i];
            bool lowSaved = touchMark[i] == touchTick;
            Word dLow = lowSaved ? savedD[i] : low[flop.d];
            Word clkLow = lowSaved ? savedClk[i] : low[flop.clk];
            Word q = flopMark[i] == flopGeneration ? flopValue[i] : low[flop.node];
            Word next = flopNext(q, dLow, clkLow, faulty(flop.clk), flop.setn >= 0 ? faulty(flop.setn) : ONE_WORD,
                                 flop.resetn >= 0 ? faulty(flop.resetn) : ONE_WORD);
            if (wordDiffer(next, settle[flop.node]) & valid) {
                flopValue[i] = next;
                flopMark[i] = generation;
                nextFlopList.push_back(i);
            }
        };
        for (int i : touched) clockFlop(i);
        for (int i : touchedHigh) clockFlop(i);
        for (int i : flopList) clockFlop(i);
        flopGeneration = generation;
        std::swap(flopList, nextFlopList);

        // Clock the faulty macros
        if (!macroTouched.empty() || !macroTouchedHigh.empty() || !macroList.empty()) {
            uint32_t macroCandidateTick = nextTick();
            uint32_t macroNext = nextTick();
            nextMacroList.clear();
            auto clockMacro = [&](int m) {
                if (macroCandidateMark[m] == macroCandidateTick) return;
                macroCandidateMark[m] = macroCandidateTick;
                const Macro& macro = c.macros[m];
                MacroInputs in = macroTouchMark[m] == touchTick ? savedMacroInputs[m] : macroInputsFrom(macro, low);
                MacroState state = macroMark[m] == macroGeneration ? macroValue[m]
                                   : pulse == 0 ? unknownMacro() : good.macroAfter[pulse - 1][m];
                updateMacro(state, in, faulty(macro.clk), valid);
                if (!sameMacroState(state, good.macroAfter[pulse][m], valid)) {
                    macroValue[m] = std::move(state);
                    macroMark[m] = macroNext;
                    nextMacroList.push_back(m);
                }
            };
            for (int m : macroTouched) clockMacro(m);
            for (int m : macroTouchedHigh) clockMacro(m);
            for (int m : macroList) clockMacro(m);
            macroGeneration = macroNext;
            std::swap(macroList, nextMacroList);
        }

        if (!last) continue;

        // Compare the scan cells after the last pulse
        for (int i : flopList) {
            int cell = c.flops[i].scanCell;
            if (cell < 0 || i == siteFlop) continue;
            consider(wordHardDiffer(flopValue[i], settle[c.flops[i].node]), cell);
        }
        // A stuck flop output is what the unload sees
        if (siteFlop >= 0 && c.flops[siteFlop].scanCell >= 0)
            consider(wordHardDiffer(stuckWord, settle[site]), c.flops[siteFlop].scanCell);
    }
    return detection;
}

void simulateFaults(const GoodBlock& good, const std::vector<FaultTarget>& targets, std::vector<Detection>& results,
                    std::vector<std::unique_ptr<FaultSimulator>>& workers, int threads) {
    results.assign(targets.size(), Detection{});
    std::atomic<size_t> next{0};
    const size_t chunk = 64;
    auto work = [&](int index) {
        FaultSimulator& simulator = *workers[index];
        while (true) {
            size_t start = next.fetch_add(chunk);
            if (start >= targets.size()) break;
            size_t end = std::min(targets.size(), start + chunk);
            for (size_t k = start; k < end; k++) results[k] = simulator.run(good, targets[k].node, targets[k].stuck, targets[k].latch, targets[k].initial);
        }
    };
    int count = std::max(1, std::min(threads, int(workers.size())));
    if (count == 1 || targets.size() < 256) {
        work(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 1; t < count; t++) pool.emplace_back(work, t);
    work(0);
    for (auto& thread : pool) thread.join();
}
