// Pattern generation and fault grading
#pragma once

#include <functional>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "circuit.h"
#include "search.h"
#include "simulate.h"

struct Options {
    std::string command;
    std::string circuit, out, templates, patterns;
    int threads = 1;
    uint64_t seed = 1;
    int backtrackLimit = 256;
    int randomLimit = 256;            // blocks of 64 patterns
    double randomStop = 0.001;        // share of the remaining faults a block must detect
    int window = 6;                   // faults offered to each cube
    int attempts = 2;                 // unconfirmed tests before a fault is aborted
    int visits = 3;                   // times a fault may be offered in the deterministic phase
    int shiftLatches = 1;             // 1: latches that the shift values fix keep that value after the load
    int shutGroups = 0;               // 1: credit faults that hold several latches shut (study)
};

enum FaultClass : uint8_t {
    CLASS_NONE, CLASS_DT, CLASS_DC, CLASS_TI, CLASS_UU, CLASS_RE, CLASS_TK, CLASS_MS, CLASS_BL, CLASS_AB, CLASS_ND,
    CLASS_COUNT
};
const char* className(int faultClass);

enum PatternKind : uint8_t { KIND_SINGLE, KIND_MULTI, KIND_MACRO, KIND_RESET, KIND_COUNT };
enum PatternPhase : uint8_t { PHASE_RANDOM, PHASE_TEMPLATE, PHASE_DETERMINISTIC, PHASE_GIVEN };
const char* kindName(int kind);

struct Pattern {
    uint8_t kind = KIND_SINGLE;
    uint8_t phase = PHASE_RANDOM;
    int clock = 0;                    // -1 for a reset pattern
    int pulses = 1;                   // steps of a reset pattern
    int steps = -1;                   // index of the reset step list
    std::vector<uint64_t> load;       // one bit per scan cell
    std::vector<uint64_t> free;       // one bit per free input
    std::string unload, po;           // expected unload and po values, filled by the final pass
    std::string givenUnload, givenPo; // read from a pattern file
};

// Steps of a reset pattern, with the step lines as given
struct StepList {
    std::vector<SetupStep> steps;
    std::vector<std::string> lines;
};
bool parseStep(const Circuit& circuit, const std::string& line, SetupStep& step, std::string& text, std::string& error);

inline int bitAt(const std::vector<uint64_t>& bits, size_t index) { return int((bits[index >> 6] >> (index & 63)) & 1); }
inline void putBit(std::vector<uint64_t>& bits, size_t index, int value) {
    if (value) bits[index >> 6] |= 1ull << (index & 63);
    else bits[index >> 6] &= ~(1ull << (index & 63));
}

class Engine {
public:
    Engine(const Circuit& circuit, const Options& options);
    int generate();
    int faultsim();

private:
    // Steps
    void structuralClasses();
    void localRedundancy();
    void randomPhase();
    void templatePhase();
    void deterministicPhase();
    void finalPasses(bool compact);
    void shutGroupPass(const std::vector<int>& candidates,
                       const std::function<void(const std::function<void(const std::vector<int>&)>&)>& blocks);
    int classify(bool graded);
    void writeFaults() const;
    void writePatterns() const;
    void writeSummary(bool graded) const;
    bool readPatterns();

    // Simulation helpers
    PatternBlock blockOf(const std::vector<const Pattern*>& list) const;
    int gradeBlock(const PatternBlock& block, std::vector<Pattern>& candidates);
    void refreshLive();
    double lap(const std::string& name);

    const Circuit& circuit;
    Options options;
    Machine machine;
    std::vector<std::unique_ptr<FaultSimulator>> simulators;
    std::vector<SearchFrame> frames;
    GoodBlock good;

    // Per collapsed class (head)
    std::vector<int> heads;                // fault id of each head
    std::vector<int> headIndex;            // fault id -> head index
    std::vector<uint8_t> structural;       // TI, UU or none
    std::vector<uint8_t> searchClass;      // RE, BL (candidate), AB or none
    std::vector<uint8_t> detected;         // during generation
    std::vector<uint8_t> attempts, visits;
    std::vector<uint8_t> shadow;           // per node, macro shadow
    std::vector<int> live;                 // heads still simulated
    std::vector<int> finalPattern, finalCell;
    size_t shutClosedLatches = 0;       // faults credited by the latch rule of finalPasses
    size_t shutGroupFaults = 0;         // faults credited by shutGroupPass
    std::vector<uint8_t> headClass;        // final result ignoring the chain mark
    std::vector<uint8_t> faultClass;
    std::vector<uint8_t> ownStructural;

    std::vector<Pattern> patterns;
    std::vector<StepList> stepLists;
    int stepListIndex(const StepList& list);
    std::vector<std::pair<std::string, double>> times;
    double startTime = 0, lapTime = 0;
    long searchCalls = 0, searchAborts = 0, searchUnproved = 0, searchUntestable = 0, searchTests = 0, searchBacktracks = 0;
    long unconfirmed = 0, redundantDetected = 0, classMismatch = 0;
    long blocksSimulated = 0;
    size_t maskedBits = 0, unloadBits = 0, poBits = 0, maskedPoBits = 0;
    long localRedundant = 0, localRedundantFaults = 0, localCells = 0;
    bool unloadMismatch = false, poMismatch = false;
};

double nowSeconds();
long peakMemoryMegabytes();
