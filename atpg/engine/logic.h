// Three-valued logic
#pragma once

#include <cstdint>

// Node operations
enum Op : uint8_t {
    OP_PI, OP_C0, OP_C1, OP_BUF, OP_NOT, OP_AND, OP_NAND, OP_OR, OP_NOR,
    OP_XOR, OP_XNOR, OP_MUX, OP_DFF, OP_LATCH0, OP_LATCH1, OP_RAMOUT
};

inline bool isSource(uint8_t op) {
    return op == OP_PI || op == OP_C0 || op == OP_C1 || op == OP_DFF || op == OP_RAMOUT;
}
inline bool isLatch(uint8_t op) { return op == OP_LATCH0 || op == OP_LATCH1; }

// A word carries 64 patterns in two rails: a bit set in one means 1, in zero means 0, in neither X.
struct Word {
    uint64_t one = 0;
    uint64_t zero = 0;
};

constexpr uint64_t ALL = ~0ull;
inline Word wordX() { return Word{0, 0}; }
inline Word wordConst(int value) { return value ? Word{ALL, 0} : Word{0, ALL}; }
inline uint64_t wordDiffer(const Word& a, const Word& b) { return (a.one ^ b.one) | (a.zero ^ b.zero); }
inline uint64_t wordHardDiffer(const Word& a, const Word& b) { return (a.one & b.zero) | (a.zero & b.one); }
inline Word wordMerge(const Word& a, const Word& b) { return Word{a.one & b.one, a.zero & b.zero}; }

// Evaluate a combinational op from its fanin values.
// T is uint64_t for pattern words, or uint8_t for the packed good/faulty pair of the search (full = 5).
template <class T, T FULL, class Get>
inline void evaluateOp(uint8_t op, const int32_t* in, int count, const Get& get, T& one, T& zero) {
    T a1, a0, b1, b0, s1, s0;
    switch (op) {
    case OP_BUF:
    case OP_LATCH0:
        get(in[0], one, zero);
        return;
    case OP_NOT:
        get(in[0], zero, one);
        return;
    case OP_AND:
    case OP_NAND: {
        T o = FULL, z = 0;
        for (int i = 0; i < count; i++) {
            get(in[i], a1, a0);
            o &= a1;
            z |= a0;
        }
        if (op == OP_AND) { one = o; zero = z; } else { one = z; zero = o; }
        return;
    }
    case OP_OR:
    case OP_NOR: {
        T o = 0, z = FULL;
        for (int i = 0; i < count; i++) {
            get(in[i], a1, a0);
            o |= a1;
            z &= a0;
        }
        if (op == OP_OR) { one = o; zero = z; } else { one = z; zero = o; }
        return;
    }
    case OP_XOR:
    case OP_XNOR: {
        get(in[0], a1, a0);
        get(in[1], b1, b0);
        T o = (a1 & b0) | (a0 & b1);
        T z = (a1 & b1) | (a0 & b0);
        if (op == OP_XOR) { one = o; zero = z; } else { one = z; zero = o; }
        return;
    }
    case OP_MUX:
        get(in[0], s1, s0);
        get(in[1], a1, a0);
        get(in[2], b1, b0);
        one = (s0 & a1) | (s1 & b1) | (a1 & b1);
        zero = (s0 & a0) | (s1 & b0) | (a0 & b0);
        return;
    default:
        one = 0;
        zero = 0;
        return;
    }
}

// Latch value: transparent ? d : stored, merged where the gate is X
inline Word latchValue(int polarity, const Word& d, const Word& gate, const Word& stored) {
    uint64_t open = polarity ? gate.one : gate.zero;
    uint64_t shut = polarity ? gate.zero : gate.one;
    return Word{(open & d.one) | (shut & stored.one) | (d.one & stored.one),
                (open & d.zero) | (shut & stored.zero) | (d.zero & stored.zero)};
}

// Flop update: edge from clkL to clkH takes dL, a possible edge keeps only agreeing values,
// then the asynchronous reset (first) and set apply.
inline Word flopNext(const Word& q, const Word& dLow, const Word& clkLow, const Word& clkHigh,
                     const Word& setn, const Word& resetn) {
    uint64_t edge = clkLow.zero & clkHigh.one;
    uint64_t maybe = ~clkLow.one & ~clkHigh.zero & ~edge;
    uint64_t keep = ~edge & ~maybe;
    uint64_t one = (edge & dLow.one) | (keep & q.one) | (maybe & dLow.one & q.one);
    uint64_t zero = (edge & dLow.zero) | (keep & q.zero) | (maybe & dLow.zero & q.zero);
    uint64_t setOne = setn.zero | one;
    uint64_t setZero = setn.one & zero;
    return Word{resetn.one & setOne, resetn.zero | setZero};
}

// splitmix64 step, used for every random fill so that runs repeat exactly
inline uint64_t mix64(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}
inline uint64_t randomWord(uint64_t seed, uint64_t stream, uint64_t block, uint64_t item) {
    return mix64(mix64(mix64(mix64(seed) ^ stream) ^ block) ^ item);
}
