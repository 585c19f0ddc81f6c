// Test pattern search on a single capture frame
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.h"

enum FrameRole : uint8_t { ROLE_COMB, ROLE_ASSIGN, ROLE_FIXED, ROLE_XSOURCE };

// Packed good and faulty values: bit 0 good is 1, bit 1 good is 0, bit 2 faulty is 1, bit 3 faulty is 0
constexpr uint8_t PACK_X = 0, PACK_0 = 10, PACK_1 = 5, PACK_D = 9, PACK_DBAR = 6;
inline bool isEffect(uint8_t v) { return v == PACK_D || v == PACK_DBAR; }
inline bool fullyKnown(uint8_t v) { return (v & 3) && (v & 12); }
inline int goodOf(uint8_t v) { return (v & 1) ? 1 : (v & 2) ? 0 : -1; }

constexpr uint32_t COST_INFINITE = 1u << 28;

// Constrained frame: scan flops and free inputs are assigned, captures observed through MUX(clk, Q, D).
// Unconstrained frame: every source is assigned and every state input and po is observed.
struct SearchFrame {
    bool constrained = true;
    int clock = -1;
    std::vector<uint8_t> role;
    std::vector<uint8_t> baseline;
    std::vector<uint32_t> cc0, cc1, co;
    std::vector<uint8_t> observe;
};

void buildFrame(const Circuit& circuit, bool constrained, int clock, SearchFrame& frame);

enum SearchResult { SEARCH_TEST, SEARCH_UNTESTABLE, SEARCH_ABORT };

struct Assignment {
    int node;
    uint8_t value;
};

class Search {
public:
    Search(const Circuit& circuit, const std::vector<SearchFrame>& frames);
    // On a test, cube receives the new assignments (the fixed ones not repeated).
    SearchResult run(int frame, int site, int stuck, int limit, const std::vector<Assignment>& fixed,
                     std::vector<Assignment>& cube);
    long calls = 0, backtracks = 0, unprovedAborts = 0;

private:
    struct Decision {
        int node;
        uint8_t value;
        bool flipped;
        size_t trailSize;
    };
    enum ObjectiveStatus { OBJECTIVE_OK, OBJECTIVE_JUSTIFIED, OBJECTIVE_UNJUSTIFIED };

    void setValue(int node, uint8_t v);
    void changed(int node);
    void schedule(int node);
    void imply();
    void assign(int node, int value);
    void undo(size_t size);
    void checkCapture(int flopNode);
    uint8_t evaluate(int node) const;
    ObjectiveStatus objective(int& node, int& value);
    bool backtrace(int node, int value, int& source, int& sourceValue) const;
    bool xPath(int start);
    bool passable(int gate, int from) const;
    uint32_t cost(int node, int value) const {
        return value ? frame->cc1[node] : frame->cc0[node];
    }

    const Circuit& circuit;
    const std::vector<SearchFrame>& frames;
    const SearchFrame* frame = nullptr;
    std::vector<std::vector<uint8_t>> values;
    uint8_t* value = nullptr;
    std::vector<std::pair<int32_t, uint8_t>> trail;
    std::vector<Decision> decisions;
    std::vector<std::vector<int32_t>> bucket;
    int lowLevel = 0, highLevel = -1;
    std::vector<uint32_t> queueMark, seenMark, frontierMark;
    uint32_t queueTick = 0, seenTick = 0;
    std::vector<int> stack, frontier, captures;
    int site = -1, stuck = 0;
    uint8_t stuckBits = 0;
    bool detected = false;
};
