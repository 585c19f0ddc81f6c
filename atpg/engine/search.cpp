// PODEM with SCOAP guided backtrace
#include "search.h"

#include <algorithm>

namespace {

inline uint32_t add(uint32_t a, uint32_t b) { return std::min(COST_INFINITE, a + b); }

inline uint8_t packWord(uint8_t one, uint8_t zero) { return uint8_t(one | (zero << 1)); }

}  // namespace

void buildFrame(const Circuit& c, bool constrained, int clock, SearchFrame& frame) {
    size_t nodes = size_t(c.nodeCount);
    frame.constrained = constrained;
    frame.clock = clock;
    frame.role.assign(nodes, ROLE_COMB);
    frame.baseline.assign(nodes, PACK_X);
    frame.observe.assign(nodes, 0);

    // Roles and fixed values of the sources
    for (size_t n = 0; n < nodes; n++) {
        uint8_t op = c.op[n];
        uint8_t& role = frame.role[n];
        if (op == OP_C0 || op == OP_C1) {
            role = ROLE_FIXED;
            frame.baseline[n] = op == OP_C1 ? PACK_1 : PACK_0;
        } else if (!constrained) {
            if (op == OP_PI || op == OP_DFF || op == OP_RAMOUT || isLatch(op)) role = ROLE_ASSIGN;
        } else if (op == OP_PI) {
            const PrimaryInput& input = c.inputs[c.aux[n]];
            if (input.role == PI_FREE) role = ROLE_ASSIGN;
            else {
                role = ROLE_FIXED;
                int v = input.role == PI_CONSTRAINED ? input.captureValue
                        : (c.clocks[clock] == c.aux[n] ? 1 : 0);
                frame.baseline[n] = v ? PACK_1 : PACK_0;
            }
        } else if (op == OP_DFF) {
            role = c.flops[c.aux[n]].scanCell >= 0 ? ROLE_ASSIGN : ROLE_XSOURCE;
        } else if (op == OP_RAMOUT || op == OP_LATCH1) {
            role = ROLE_XSOURCE;
        }
    }

    // Observation points
    if (constrained) {
        for (const Flop& flop : c.flops)
            if (flop.scanCell >= 0) {
                frame.observe[flop.d] = 1;
                frame.observe[flop.clk] = 1;
            }
        for (auto& po : c.pos) frame.observe[po.first] = 1;
    } else {
        for (size_t n = 0; n < nodes; n++) {
            if (c.isPo[n] || c.macroUseStart[n + 1] > c.macroUseStart[n]) frame.observe[n] = 1;
            for (uint32_t k = c.fanoutStart[n]; k < c.fanoutStart[n + 1]; k++) {
                uint8_t op = c.op[c.fanout[k]];
                if (op == OP_DFF || isLatch(op)) frame.observe[n] = 1;
            }
        }
    }

    // Baseline implication of the fixed values
    uint8_t* base = frame.baseline.data();
    auto get = [base](int id, uint8_t& one, uint8_t& zero) {
        one = base[id] & 5;
        zero = (base[id] >> 1) & 5;
    };
    for (size_t n = size_t(c.sourceCount); n < nodes; n++) {
        if (frame.role[n] != ROLE_COMB) continue;
        uint8_t one, zero;
        evaluateOp<uint8_t, 5>(c.op[n], c.faninsOf(int(n)), c.faninCount(int(n)), get, one, zero);
        base[n] = packWord(one, zero);
    }

    // Controllability
    frame.cc0.assign(nodes, COST_INFINITE);
    frame.cc1.assign(nodes, COST_INFINITE);
    for (size_t n = 0; n < nodes; n++) {
        uint32_t& c0 = frame.cc0[n];
        uint32_t& c1 = frame.cc1[n];
        uint8_t role = frame.role[n];
        if (role == ROLE_ASSIGN) { c0 = c1 = 1; continue; }
        if (role == ROLE_FIXED) {
            if (goodOf(base[n]) == 1) c1 = 0; else c0 = 0;
            continue;
        }
        if (role == ROLE_XSOURCE) continue;
        const int32_t* in = c.faninsOf(int(n));
        int count = c.faninCount(int(n));
        uint8_t op = c.op[n];
        const auto& z = frame.cc0;
        const auto& o = frame.cc1;
        switch (op) {
        case OP_BUF:
        case OP_LATCH0:
            c0 = add(z[in[0]], 1); c1 = add(o[in[0]], 1); break;
        case OP_NOT:
            c0 = add(o[in[0]], 1); c1 = add(z[in[0]], 1); break;
        case OP_AND:
        case OP_NAND:
        case OP_OR:
        case OP_NOR: {
            bool isAnd = op == OP_AND || op == OP_NAND;
            uint32_t all = 0, any = COST_INFINITE;
            for (int k = 0; k < count; k++) {
                all = add(all, isAnd ? o[in[k]] : z[in[k]]);
                any = std::min(any, isAnd ? z[in[k]] : o[in[k]]);
            }
            uint32_t high = isAnd ? all : any, low = isAnd ? any : all;
            if (op == OP_NAND || op == OP_NOR) std::swap(high, low);
            c1 = add(high, 1);
            c0 = add(low, 1);
            break;
        }
        case OP_XOR:
        case OP_XNOR: {
            uint32_t odd = std::min(add(o[in[0]], z[in[1]]), add(z[in[0]], o[in[1]]));
            uint32_t even = std::min(add(z[in[0]], z[in[1]]), add(o[in[0]], o[in[1]]));
            if (op == OP_XNOR) std::swap(odd, even);
            c1 = add(odd, 1);
            c0 = add(even, 1);
            break;
        }
        case OP_MUX: {
            int s = in[0], a = in[1], b = in[2];
            c1 = add(std::min({add(z[s], o[a]), add(o[s], o[b]), add(o[a], o[b])}), 1);
            c0 = add(std::min({add(z[s], z[a]), add(o[s], z[b]), add(z[a], z[b])}), 1);
            break;
        }
        default: break;
        }
    }

    // Observability, from the observation points back
    frame.co.assign(nodes, COST_INFINITE);
    for (int n = c.nodeCount - 1; n >= 0; n--) {
        uint32_t best = frame.observe[n] ? 0 : COST_INFINITE;
        for (uint32_t k = c.fanoutStart[n]; k < c.fanoutStart[n + 1]; k++) {
            int m = c.fanout[k];
            if (frame.role[m] != ROLE_COMB || frame.co[m] >= COST_INFINITE) continue;
            const int32_t* in = c.faninsOf(m);
            int count = c.faninCount(m);
            uint8_t op = c.op[m];
            for (int position = 0; position < count; position++) {
                if (in[position] != n) continue;
                uint32_t side = 0;
                switch (op) {
                case OP_AND: case OP_NAND:
                    for (int j = 0; j < count; j++) if (j != position) side = add(side, frame.cc1[in[j]]);
                    break;
                case OP_OR: case OP_NOR:
                    for (int j = 0; j < count; j++) if (j != position) side = add(side, frame.cc0[in[j]]);
                    break;
                case OP_XOR: case OP_XNOR:
                    side = std::min(frame.cc0[in[1 - position]], frame.cc1[in[1 - position]]);
                    break;
                case OP_MUX:
                    if (position == 0)
                        side = std::min(add(frame.cc0[in[1]], frame.cc1[in[2]]), add(frame.cc1[in[1]], frame.cc0[in[2]]));
                    else side = position == 1 ? frame.cc0[in[0]] : frame.cc1[in[0]];
                    break;
                default: break;
                }
                best = std::min(best, add(add(frame.co[m], side), 1));
            }
        }
        frame.co[n] = best;
    }
}

Search::Search(const Circuit& circuit, const std::vector<SearchFrame>& frames) : circuit(circuit), frames(frames) {
    for (const SearchFrame& f : frames) values.push_back(f.baseline);
    size_t nodes = size_t(circuit.nodeCount);
    queueMark.assign(nodes, 0);
    seenMark.assign(nodes, 0);
    frontierMark.assign(nodes, 0);
    bucket.resize(size_t(circuit.maxLevel) + 1);
}

void Search::setValue(int node, uint8_t v) {
    trail.emplace_back(node, value[node]);
    value[node] = v;
}

void Search::undo(size_t size) {
    while (trail.size() > size) {
        value[trail.back().first] = trail.back().second;
        trail.pop_back();
    }
}

uint8_t Search::evaluate(int node) const {
    const uint8_t* v = value;
    auto get = [v](int id, uint8_t& one, uint8_t& zero) {
        one = v[id] & 5;
        zero = (v[id] >> 1) & 5;
    };
    uint8_t one, zero;
    evaluateOp<uint8_t, 5>(circuit.op[node], circuit.faninsOf(node), circuit.faninCount(node), get, one, zero);
    return packWord(one, zero);
}

void Search::checkCapture(int flopNode) {
    const Flop& flop = circuit.flops[circuit.aux[flopNode]];
    if (flop.scanCell < 0) return;
    uint8_t s = value[flop.clk], q = value[flopNode], d = value[flop.d];
    uint8_t s1 = s & 5, s0 = (s >> 1) & 5, a1 = q & 5, a0 = (q >> 1) & 5, b1 = d & 5, b0 = (d >> 1) & 5;
    uint8_t one = (s0 & a1) | (s1 & b1) | (a1 & b1);
    uint8_t zero = (s0 & a0) | (s1 & b0) | (a0 & b0);
    if (isEffect(packWord(one, zero))) detected = true;
}

void Search::schedule(int node) {
    if (queueMark[node] == queueTick) return;
    queueMark[node] = queueTick;
    int level = circuit.level[node];
    bucket[level].push_back(node);
    lowLevel = std::min(lowLevel, level);
    highLevel = std::max(highLevel, level);
}

void Search::changed(int node) {
    const Circuit& c = circuit;
    for (uint32_t k = c.fanoutStart[node]; k < c.fanoutStart[node + 1]; k++) {
        int m = c.fanout[k];
        if (frame->role[m] == ROLE_COMB) schedule(m);
        else if (frame->constrained && c.op[m] == OP_DFF) checkCapture(m);
    }
    if (frame->constrained) {
        if (c.op[node] == OP_DFF) checkCapture(node);
        if (c.isPo[node] && isEffect(value[node])) detected = true;
    } else if (frame->observe[node] && isEffect(value[node])) {
        detected = true;
    }
}

void Search::imply() {
    for (int level = lowLevel; level <= highLevel; level++) {
        auto& list = bucket[level];
        for (size_t k = 0; k < list.size(); k++) {
            int n = list[k];
            uint8_t v = evaluate(n);
            if (n == site) v = uint8_t((v & 3) | stuckBits);
            if (v != value[n]) {
                setValue(n, v);
                changed(n);
            }
        }
        list.clear();
    }
    lowLevel = int(bucket.size());
    highLevel = -1;
    queueTick++;
}

void Search::assign(int node, int v) {
    uint8_t packed = v ? PACK_1 : PACK_0;
    if (node == site) packed = uint8_t((packed & 3) | stuckBits);
    setValue(node, packed);
    changed(node);
}

// Walk from an objective back to an unassigned source
bool Search::backtrace(int node, int v, int& source, int& sourceValue) const {
    const Circuit& c = circuit;
    int n = node;
    for (int step = 0; step < 100000; step++) {
        uint8_t role = frame->role[n];
        if (role == ROLE_ASSIGN) {
            if (goodOf(value[n]) >= 0) return false;
            source = n;
            sourceValue = v;
            return true;
        }
        if (role != ROLE_COMB) return false;
        const int32_t* in = c.faninsOf(n);
        int count = c.faninCount(n);
        uint8_t op = c.op[n];
        switch (op) {
        case OP_BUF:
        case OP_LATCH0:
            n = in[0];
            break;
        case OP_NOT:
            n = in[0];
            v ^= 1;
            break;
        case OP_AND:
        case OP_NAND:
        case OP_OR:
        case OP_NOR: {
            bool isAnd = op == OP_AND || op == OP_NAND;
            int need = v ^ ((op == OP_NAND || op == OP_NOR) ? 1 : 0);
            int controlling = isAnd ? 0 : 1;
            int chosen = -1;
            uint32_t chosenCost = 0;
            if (need == controlling) {
                // One input at the controlling value: take the easiest
                for (int k = 0; k < count; k++) {
                    if (goodOf(value[in[k]]) >= 0) continue;
                    uint32_t cc = cost(in[k], controlling);
                    if (cc < COST_INFINITE && (chosen < 0 || cc < chosenCost)) { chosen = in[k]; chosenCost = cc; }
                }
                v = controlling;
            } else {
                // Every input at the other value: take the hardest first
                for (int k = 0; k < count; k++) {
                    if (goodOf(value[in[k]]) >= 0) continue;
                    uint32_t cc = cost(in[k], 1 - controlling);
                    if (cc >= COST_INFINITE) return false;
                    if (chosen < 0 || cc > chosenCost) { chosen = in[k]; chosenCost = cc; }
                }
                v = 1 - controlling;
            }
            if (chosen < 0) return false;
            n = chosen;
            break;
        }
        case OP_XOR:
        case OP_XNOR: {
            int need = v ^ (op == OP_XNOR ? 1 : 0);
            int a = in[0], b = in[1];
            int ga = goodOf(value[a]), gb = goodOf(value[b]);
            if (ga >= 0 && gb >= 0) return false;
            if (ga >= 0) { n = b; v = need ^ ga; break; }
            if (gb >= 0) { n = a; v = need ^ gb; break; }
            uint32_t zeroFirst = add(cost(a, 0), cost(b, need));
            uint32_t oneFirst = add(cost(a, 1), cost(b, 1 - need));
            if (std::min(zeroFirst, oneFirst) >= COST_INFINITE) return false;
            n = a;
            v = zeroFirst <= oneFirst ? 0 : 1;
            break;
        }
        case OP_MUX: {
            int s = in[0], a = in[1], b = in[2];
            int gs = goodOf(value[s]);
            if (gs >= 0) {
                n = gs ? b : a;
                if (goodOf(value[n]) >= 0) return false;
                break;
            }
            int ga = goodOf(value[a]), gb = goodOf(value[b]);
            uint32_t viaA = add(cost(s, 0), ga == v ? 0 : ga < 0 ? cost(a, v) : COST_INFINITE);
            uint32_t viaB = add(cost(s, 1), gb == v ? 0 : gb < 0 ? cost(b, v) : COST_INFINITE);
            if (std::min(viaA, viaB) >= COST_INFINITE) return false;
            if (viaA <= viaB) {
                if (ga < 0) n = a;
                else { n = s; v = 0; }
            } else {
                if (gb < 0) n = b;
                else { n = s; v = 1; }
            }
            break;
        }
        default:
            return false;
        }
    }
    return false;
}

// A gate can pass an effect from one input only if every side input can take its non-controlling
// good value; an infinite controllability proves that it never will.
bool Search::passable(int gate, int from) const {
    const int32_t* in = circuit.faninsOf(gate);
    int count = circuit.faninCount(gate);
    int position = -1;
    for (int k = 0; k < count; k++) {
        if (in[k] != from) continue;
        if (position >= 0) return true;
        position = k;
    }
    switch (circuit.op[gate]) {
    case OP_AND: case OP_NAND:
        for (int k = 0; k < count; k++) if (k != position && frame->cc1[in[k]] >= COST_INFINITE) return false;
        return true;
    case OP_OR: case OP_NOR:
        for (int k = 0; k < count; k++) if (k != position && frame->cc0[in[k]] >= COST_INFINITE) return false;
        return true;
    case OP_XOR: case OP_XNOR: {
        int other = in[1 - position];
        return frame->cc0[other] < COST_INFINITE || frame->cc1[other] < COST_INFINITE;
    }
    case OP_MUX:
        if (position == 1) return frame->cc0[in[0]] < COST_INFINITE;
        if (position == 2) return frame->cc1[in[0]] < COST_INFINITE;
        return std::min(add(frame->cc0[in[1]], frame->cc1[in[2]]), add(frame->cc1[in[1]], frame->cc0[in[2]])) <
               COST_INFINITE;
    default:
        return true;
    }
}

// Look for a path of undecided nodes from a frontier node to an observation point
bool Search::xPath(int start) {
    const Circuit& c = circuit;
    seenTick++;
    stack.clear();
    stack.push_back(start);
    seenMark[start] = seenTick;
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (frame->observe[n]) return true;
        for (uint32_t k = c.fanoutStart[n]; k < c.fanoutStart[n + 1]; k++) {
            int m = c.fanout[k];
            if (frame->role[m] != ROLE_COMB || seenMark[m] == seenTick || fullyKnown(value[m]) || !passable(m, n))
                continue;
            seenMark[m] = seenTick;
            stack.push_back(m);
        }
    }
    return false;
}

Search::ObjectiveStatus Search::objective(int& node, int& v) {
    const Circuit& c = circuit;
    int g = goodOf(value[site]);

    // Activate the fault
    if (g < 0) {
        int need = 1 - stuck;
        if (cost(site, need) >= COST_INFINITE) return OBJECTIVE_JUSTIFIED;
        return backtrace(site, need, node, v) ? OBJECTIVE_OK : OBJECTIVE_UNJUSTIFIED;
    }
    if (g == stuck) return OBJECTIVE_JUSTIFIED;

    // Collect the frontier of the fault effect
    seenTick++;
    uint32_t frontierTick = seenTick;
    frontier.clear();
    captures.clear();
    stack.clear();
    stack.push_back(site);
    seenMark[site] = seenTick;
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (frame->constrained && c.op[n] == OP_DFF && c.flops[c.aux[n]].scanCell >= 0 &&
            frontierMark[n] != frontierTick) {
            frontierMark[n] = frontierTick;
            captures.push_back(n);
        }
        for (uint32_t k = c.fanoutStart[n]; k < c.fanoutStart[n + 1]; k++) {
            int m = c.fanout[k];
            if (frame->role[m] != ROLE_COMB) {
                if (frame->constrained && c.op[m] == OP_DFF && c.flops[c.aux[m]].scanCell >= 0 &&
                    frontierMark[m] != frontierTick) {
                    frontierMark[m] = frontierTick;
                    captures.push_back(m);
                }
                continue;
            }
            uint8_t vm = value[m];
            if (isEffect(vm)) {
                if (seenMark[m] != seenTick) {
                    seenMark[m] = seenTick;
                    stack.push_back(m);
                }
            } else if (!fullyKnown(vm) && frontierMark[m] != frontierTick && passable(m, n)) {
                frontierMark[m] = frontierTick;
                frontier.push_back(m);
            }
        }
    }

    // Try to open a scan capture that the effect reaches
    bool open = false;
    for (int m : captures) {
        const Flop& flop = c.flops[c.aux[m]];
        uint8_t vd = value[flop.d], vc = value[flop.clk], vq = value[m];
        int target = -1, want = 0;
        if (isEffect(vc)) {
            if (goodOf(vq) < 0) { target = m; want = goodOf(vd) >= 0 ? 1 - goodOf(vd) : 0; }
            else if (goodOf(vd) < 0) { target = flop.d; want = 1 - goodOf(vq); }
        } else if (isEffect(vd) && goodOf(vc) < 0) {
            target = flop.clk;
            want = 1;
        } else if (m == site && goodOf(vc) < 0) {
            target = flop.clk;
            want = 0;
        }
        if (target < 0 || cost(target, want) >= COST_INFINITE) continue;
        open = true;
        if (backtrace(target, want, node, v)) return OBJECTIVE_OK;
    }

    // Propagate through the frontier gate nearest to an observation point
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) {
        return frame->co[a] != frame->co[b] ? frame->co[a] < frame->co[b] : a < b;
    });
    for (int m : frontier) {
        if (!xPath(m)) continue;
        open = true;
        const int32_t* in = c.faninsOf(m);
        int count = c.faninCount(m);
        uint8_t op = c.op[m];
        int target = -1, want = 0;
        switch (op) {
        case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
            want = (op == OP_AND || op == OP_NAND) ? 1 : 0;
            uint32_t worst = 0;
            for (int k = 0; k < count; k++) {
                if (goodOf(value[in[k]]) >= 0) continue;
                uint32_t cc = cost(in[k], want);
                if (target < 0 || (cc > worst && cc < COST_INFINITE)) { target = in[k]; worst = cc; }
            }
            break;
        }
        case OP_XOR: case OP_XNOR:
            for (int k = 0; k < 2; k++)
                if (goodOf(value[in[k]]) < 0) {
                    target = in[k];
                    want = cost(in[k], 0) <= cost(in[k], 1) ? 0 : 1;
                    break;
                }
            break;
        case OP_MUX: {
            int s = in[0], a = in[1], b = in[2];
            if (isEffect(value[s])) {
                int ga = goodOf(value[a]), gb = goodOf(value[b]);
                if (ga < 0 && gb >= 0) { target = a; want = 1 - gb; }
                else if (gb < 0 && ga >= 0) { target = b; want = 1 - ga; }
                else if (ga < 0) { target = a; want = cost(a, 0) <= cost(a, 1) ? 0 : 1; }
            } else if (goodOf(value[s]) < 0) {
                target = s;
                want = isEffect(value[a]) ? 0 : 1;
            }
            break;
        }
        default: break;
        }
        if (target >= 0 && backtrace(target, want, node, v)) return OBJECTIVE_OK;
    }
    return open ? OBJECTIVE_UNJUSTIFIED : OBJECTIVE_JUSTIFIED;
}

SearchResult Search::run(int frameIndex, int faultSite, int faultStuck, int limit,
                         const std::vector<Assignment>& fixed, std::vector<Assignment>& cube) {
    calls++;
    frame = &frames[frameIndex];
    value = values[frameIndex].data();
    site = faultSite;
    stuck = faultStuck;
    stuckBits = faultStuck ? 4 : 8;
    detected = false;
    trail.clear();
    decisions.clear();
    cube.clear();
    lowLevel = int(bucket.size());
    highLevel = -1;
    queueTick++;

    // Inject the fault, then the assignments already made
    setValue(site, uint8_t((value[site] & 3) | stuckBits));
    changed(site);
    imply();
    for (const Assignment& a : fixed) {
        if (frame->role[a.node] != ROLE_ASSIGN || goodOf(value[a.node]) >= 0) continue;
        assign(a.node, a.value);
        imply();
    }

    bool inexact = false;
    long count = 0;
    SearchResult result = SEARCH_UNTESTABLE;
    while (true) {
        if (detected) { result = SEARCH_TEST; break; }
        int node = -1, v = 0;
        ObjectiveStatus status = objective(node, v);
        if (status == OBJECTIVE_OK) {
            decisions.push_back(Decision{node, uint8_t(v), false, trail.size()});
            assign(node, v);
            imply();
            continue;
        }
        if (status == OBJECTIVE_UNJUSTIFIED) inexact = true;

        // Flip the latest untried decision
        bool resumed = false;
        while (!decisions.empty()) {
            Decision& last = decisions.back();
            undo(last.trailSize);
            if (!last.flipped) {
                last.flipped = true;
                last.value ^= 1;
                assign(last.node, last.value);
                imply();
                resumed = true;
                break;
            }
            decisions.pop_back();
        }
        if (!resumed) {
            result = inexact ? SEARCH_ABORT : SEARCH_UNTESTABLE;
            unprovedAborts += inexact;
            break;
        }
        if (++count > limit) { result = SEARCH_ABORT; break; }
    }
    backtracks += count;
    if (result == SEARCH_TEST)
        for (const Decision& d : decisions) cube.push_back(Assignment{d.node, d.value});
    undo(0);
    return result;
}
