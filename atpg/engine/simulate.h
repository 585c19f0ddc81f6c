// Phase model simulation
#pragma once

#include <cstdint>
#include <memory>
#include <vector>

#include "circuit.h"

struct MemoryEntry {
    uint8_t pattern, address;
    uint32_t one, zero;
    bool operator==(const MemoryEntry& other) const {
        return pattern == other.pattern && address == other.address && one == other.one && zero == other.zero;
    }
};

// Read register and the words written since the load; a word not listed is X.
struct MacroState {
    Word read[32];
    std::vector<MemoryEntry> memory;   // sorted by pattern, then address
};

struct MacroInputs {
    Word clk, ce, we;
    Word addr[8];
    Word wd[32];
};

void updateMacro(MacroState& state, const MacroInputs& low, const Word& clkHigh, uint64_t valid);
bool sameMacroState(const MacroState& a, const MacroState& b, uint64_t valid);

// Up to 64 patterns that share a pulse count, or one list of reset steps
struct PatternBlock {
    int pulses = 1;
    int count = 0;
    std::vector<Word> load;            // per scan cell
    std::vector<Word> free;            // per free input
    std::vector<uint64_t> clock;       // per capture clock, the patterns that pulse it
    const std::vector<SetupStep>* steps = nullptr;   // reset pattern steps, one per pulse
    uint64_t valid() const { return count >= 64 ? ALL : ((1ull << count) - 1); }
};

// Frames: 0 is the load's high phase, then per pulse (or reset step) a low phase, a high phase and the
// settled high phase. The primary outputs are strobed in the low phase of the last pulse of a capture.
enum FrameKind { FRAME_LOAD, FRAME_LOW, FRAME_HIGH, FRAME_SETTLE };
inline int frameCount(int pulses) { return 1 + 3 * pulses; }
inline int lowFrame(int pulse) { return 1 + 3 * pulse; }

struct GoodBlock {
    int pulses = 0;
    int frames = 0;
    size_t nodes = 0;
    uint64_t valid = 0;
    bool strobe = false;                               // po observed in the last low phase
    std::vector<Word> values;                          // frame-major node values
    std::vector<std::vector<MacroState>> macroAfter;   // state after each pulse
    std::vector<Word> latchInitial;                    // latch state after the load
    const std::vector<std::vector<int>>* shiftCone = nullptr;   // see Machine::shiftCone
    const Word* frame(int index) const { return values.data() + size_t(index) * nodes; }
    Word* frame(int index) { return values.data() + size_t(index) * nodes; }
};

class Machine {
public:
    explicit Machine(const Circuit& circuit);
    void prepare();
    void simulate(const PatternBlock& block, GoodBlock& good) const;

    const Circuit& circuit;
    std::vector<Word> loadFlop;        // state after the load, before the scan values
    std::vector<Word> loadLatch;
    bool shiftLatches = false;         // keep the latches that the shift values fix (--shift-latches 1)
    int shiftClockedFlops = 0, shiftClockedLatches = 0, shiftKnownLatches = 0;
    // Per node, 2 * latch + stuck value for each latch that the shift fixes and
    // that the node stuck at that value would change in the shift
    std::vector<std::vector<int>> shiftCone;

private:
    void evaluate(Word* values, const Word* latchStored) const;
    void setSources(Word* values, const std::vector<Word>& inputs, const std::vector<Word>& flopState,
                    const std::vector<MacroState>* macros) const;
};

struct Detection {
    int pattern = -1;                  // bit in the block
    int cell = -1;
};

class FaultSimulator {
public:
    explicit FaultSimulator(const Circuit& circuit);
    // latch >= 0: that latch starts the faulty machine at the given value (a latch whose gate the fault holds shut)
    Detection run(const GoodBlock& good, int site, int stuck, int latch = -1, int initial = 0);

private:
    uint32_t nextTick();
    void resetMarks();
    void propagateFrom(int node);
    void schedule(int node);
    Word faulty(int node) const {
        return valueMark[node] == frameTick ? value[node] : goodFrame[node];
    }

    const Circuit& circuit;
    std::vector<uint8_t> scheduleMask;
    std::vector<Word> value;
    std::vector<uint32_t> valueMark, queueMark;
    std::vector<std::vector<int32_t>> bucket;
    int lowLevel = 0, highLevel = -1;
    uint32_t tick = 1, frameTick = 0;
    const Word* goodFrame = nullptr;
    uint8_t frameMask = 0;
    bool touching = false, lowPhase = false;

    std::vector<Word> flopValue;
    std::vector<uint32_t> flopMark;
    uint32_t flopGeneration = 0;
    std::vector<int> flopList, nextFlopList;
    std::vector<uint32_t> touchMark, touchHighMark, candidateMark;
    uint32_t touchTick = 0, touchHighTick = 0;
    std::vector<int> touched, touchedHigh;
    std::vector<Word> savedD, savedClk;

    std::vector<Word> latchValueFaulty;
    std::vector<uint32_t> latchMark;
    uint32_t latchGeneration = 0;
    std::vector<int> latchList, changedLatches;
    std::vector<int> poHits;

    std::vector<MacroState> macroValue;
    std::vector<uint32_t> macroMark, macroTouchMark, macroTouchHighMark, macroCandidateMark;
    uint32_t macroGeneration = 0;
    std::vector<int> macroList, nextMacroList, macroTouched, macroTouchedHigh;
    std::vector<MacroInputs> savedMacroInputs;
};

// Simulate the listed faults (site node and stuck value pairs) against one block, in parallel.
struct FaultTarget {
    int node;
    int stuck;
    int latch = -1;                    // see FaultSimulator::run
    int initial = 0;
};
void simulateFaults(const GoodBlock& good, const std::vector<FaultTarget>& targets, std::vector<Detection>& results,
                    std::vector<std::unique_ptr<FaultSimulator>>& workers, int threads);
