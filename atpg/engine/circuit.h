// Circuit graph
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "logic.h"

struct Flop {
    int node;
    int d, clk, setn, resetn;   // -1 for an unconnected set or reset
    int scanCell;               // -1 for a non-scan flop
};

struct Macro {
    std::string instance;
    int clk, ce, we;
    int addr[8];
    int wd[32];
    int out[32];                // RAMOUT node of each bit, -1 if absent
};

enum PiRole : uint8_t { PI_FREE, PI_CONSTRAINED, PI_CLOCK };

struct PrimaryInput {
    std::string port;
    int node;
    uint8_t role;
    int8_t captureValue;        // constrained value, -1 if none
    int8_t shiftValue;          // value during shift, -1 if none (X)
    int8_t tiedValue;           // value for the tied class, -1 if none
};

struct ScanCell {
    int chain, position, dff;   // dff = flop index
    int inversion;
    std::string clock, name;
};

struct Site {
    int node;
    uint8_t group;              // 0..7 for a partition, 8 for top
    uint8_t region;             // 0 logic, 1 tck
    uint32_t moduleText, pinText;
};

struct Fault {
    int site;
    int representative;
    uint8_t value;
    uint8_t chain;
};

struct SetupStep {
    std::vector<std::pair<int, int>> values;   // primary input index, value
    std::vector<int> pulses;                   // primary input indices of the clocks pulsed
};

constexpr int GROUP_TOP = 8;

// Reach flags of a node along combinational paths (latches included)
enum ReachFlag : uint8_t {
    REACH_STATE = 1,      // any flop, latch or macro input
    REACH_CLOCK = 2,      // flop clock, set or reset, macro clock
    REACH_LATCH = 4,      // latch data or gate
    REACH_OBSERVE = 8,    // flop input, latch input or po
    REACH_MACRO = 16,     // macro input
    REACH_PO = 32
};

struct Circuit {
    std::string name;
    int nodeCount = 0;
    int sourceCount = 0;        // nodes 0..sourceCount-1 are level 0 sources
    int maxLevel = 0;

    // Internal node ids are in level order; originalId maps back to the file's ids.
    std::vector<uint8_t> op;
    std::vector<int32_t> aux;   // flop index, latch index, macro*32+bit, or input index
    std::vector<int32_t> level;
    std::vector<int32_t> originalId;
    std::vector<uint32_t> faninStart;
    std::vector<int32_t> fanin;
    std::vector<uint32_t> fanoutStart;
    std::vector<int32_t> fanout;
    std::vector<uint32_t> macroUseStart;
    std::vector<int32_t> macroUse;     // macros that read the node
    std::vector<uint8_t> macroClockUse; // node is the clock of some macro
    std::vector<uint8_t> reach;
    std::vector<uint8_t> isPo;
    std::vector<int32_t> firstPo;      // lowest po index of each node, -1 if none

    std::vector<Flop> flops;
    std::vector<int> latches;          // latch index -> node
    std::vector<Macro> macros;
    std::vector<PrimaryInput> inputs;
    std::vector<int> freeInputs;       // input indices in file order
    std::vector<int> clocks;           // input indices of the capture clocks
    std::vector<ScanCell> scan;
    std::vector<Site> sites;
    std::vector<Fault> faults;
    std::vector<SetupStep> setup;
    std::vector<std::pair<int, std::string>> pos;
    std::string text;                  // module and pin names of the sites

    const int32_t* faninsOf(int node) const { return fanin.data() + faninStart[node]; }
    int faninCount(int node) const { return int(faninStart[node + 1] - faninStart[node]); }
    const char* textAt(uint32_t offset) const { return text.c_str() + offset; }
    int clockIndex(const std::string& port) const;
};

// Read, levelize and index a circuit file; exits with status 1 on a format error or a loop.
void readCircuit(const std::string& path, Circuit& circuit);
