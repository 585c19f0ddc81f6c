// Circuit file reader
#include "circuit.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string_view>
#include <unordered_map>

namespace {

[[noreturn]] void fail(const std::string& path, long line, const std::string& message) {
    std::fprintf(stderr, "atpg: error: %s:%ld: %s\n", path.c_str(), line, message.c_str());
    std::exit(1);
}

long toInteger(std::string_view token, bool& ok) {
    if (token.empty()) { ok = false; return 0; }
    bool negative = token[0] == '-';
    size_t i = negative ? 1 : 0;
    if (i == token.size()) { ok = false; return 0; }
    long value = 0;
    for (; i < token.size(); i++) {
        if (token[i] < '0' || token[i] > '9') { ok = false; return 0; }
        value = value * 10 + (token[i] - '0');
    }
    ok = true;
    return negative ? -value : value;
}

struct RawMacro {
    std::string instance;
    int clk, ce, we;
    int addr[8];
    int wd[32];
};

struct RawScan {
    int cell, chain, position, node, inversion;
    std::string clock, name;
};

}  // namespace

int Circuit::clockIndex(const std::string& port) const {
    for (size_t k = 0; k < clocks.size(); k++)
        if (inputs[clocks[k]].port == port) return int(k);
    return -1;
}

void readCircuit(const std::string& path, Circuit& circuit) {
    // Load the whole file
    FILE* file = std::fopen(path.c_str(), "rb");
    if (!file) fail(path, 0, "cannot open");
    std::fseek(file, 0, SEEK_END);
    long size = std::ftell(file);
    std::fseek(file, 0, SEEK_SET);
    std::string data(size_t(size), '\0');
    if (size > 0 && std::fread(&data[0], 1, size_t(size), file) != size_t(size)) fail(path, 0, "read error");
    std::fclose(file);

    // Raw records in file id space
    int nodeCount = -1;
    std::vector<uint8_t> op;
    std::vector<uint32_t> argStart;
    std::vector<uint32_t> argCount;
    std::vector<int32_t> args;
    std::vector<int32_t> extra;            // latch polarity, RAMOUT macro*32+bit, PI port index
    std::vector<uint8_t> seen;
    std::vector<std::string> piPorts;
    std::vector<RawMacro> rawMacros;
    std::vector<RawScan> rawScan;
    std::vector<std::pair<int, std::string>> rawPos;
    std::vector<std::pair<std::string, int>> constrains, shifts, tieds;
    std::vector<std::string> clockPorts;
    std::vector<std::pair<std::vector<std::pair<std::string, int>>, std::vector<std::string>>> rawSetup;
    std::vector<Site> sites;
    std::vector<uint8_t> siteSeen;
    std::vector<Fault> faults;
    std::vector<uint8_t> faultSeen;

    std::vector<std::string_view> tokens;
    long lineNumber = 0;
    size_t position = 0;
    while (position < data.size()) {
        size_t end = data.find('\n', position);
        if (end == std::string::npos) end = data.size();
        std::string_view line(data.data() + position, end - position);
        position = end + 1;
        lineNumber++;

        // Split into tokens
        tokens.clear();
        size_t i = 0;
        while (i < line.size()) {
            while (i < line.size() && (line[i] == ' ' || line[i] == '\t' || line[i] == '\r')) i++;
            size_t start = i;
            while (i < line.size() && line[i] != ' ' && line[i] != '\t' && line[i] != '\r') i++;
            if (i > start) tokens.push_back(line.substr(start, i - start));
        }
        if (tokens.empty() || tokens[0][0] == '#') continue;

        bool ok = true;
        auto integer = [&](size_t index) -> long {
            if (index >= tokens.size()) fail(path, lineNumber, "missing field");
            long value = toInteger(tokens[index], ok);
            if (!ok) fail(path, lineNumber, "bad number '" + std::string(tokens[index]) + "'");
            return value;
        };
        auto node = [&](size_t index) -> int {
            long value = integer(index);
            if (value < -1 || value >= nodeCount) fail(path, lineNumber, "node id out of range");
            return int(value);
        };
        std::string_view kind = tokens[0];

        if (kind == "circuit") {
            if (tokens.size() < 3) fail(path, lineNumber, "bad circuit record");
            circuit.name = std::string(tokens[1]);
            nodeCount = int(integer(2));
            op.assign(nodeCount, OP_PI);
            argStart.assign(nodeCount + 1, 0);
            argCount.assign(nodeCount, 0);
            extra.assign(nodeCount, 0);
            seen.assign(nodeCount, 0);
            continue;
        }
        if (nodeCount < 0) fail(path, lineNumber, "record before the circuit record");

        if (kind == "n") {
            int id = int(integer(1));
            if (id < 0 || id >= nodeCount) fail(path, lineNumber, "node id out of range");
            if (seen[id]) fail(path, lineNumber, "node defined twice");
            seen[id] = 1;
            if (tokens.size() < 3) fail(path, lineNumber, "missing op");
            std::string_view name = tokens[2];
            size_t argc = tokens.size() - 3;
            // Arguments are kept per node; argStart holds the offset, the count follows from the op.
            argStart[id] = uint32_t(args.size());
            auto needNodes = [&](size_t low, size_t high) {
                if (argc < low || argc > high) fail(path, lineNumber, "wrong argument count for " + std::string(name));
                for (size_t k = 0; k < argc; k++) {
                    int value = node(3 + k);
                    if (value < 0) fail(path, lineNumber, "missing input");
                    args.push_back(value);
                }
            };
            if (name == "PI") {
                if (argc != 1) fail(path, lineNumber, "PI needs a port");
                op[id] = OP_PI;
                extra[id] = int(piPorts.size());
                piPorts.emplace_back(tokens[3]);
            } else if (name == "C0" || name == "C1") {
                op[id] = name == "C0" ? OP_C0 : OP_C1;
            } else if (name == "BUF" || name == "NOT") {
                op[id] = name == "BUF" ? OP_BUF : OP_NOT;
                needNodes(1, 1);
            } else if (name == "AND" || name == "NAND" || name == "OR" || name == "NOR") {
                op[id] = name == "AND" ? OP_AND : name == "NAND" ? OP_NAND : name == "OR" ? OP_OR : OP_NOR;
                needNodes(2, 1u << 20);
            } else if (name == "XOR" || name == "XNOR") {
                op[id] = name == "XOR" ? OP_XOR : OP_XNOR;
                needNodes(2, 2);
            } else if (name == "MUX") {
                op[id] = OP_MUX;
                needNodes(3, 3);
            } else if (name == "DFF") {
                if (argc != 4) fail(path, lineNumber, "DFF needs d clk setn resetn");
                op[id] = OP_DFF;
                for (size_t k = 0; k < 4; k++) args.push_back(node(3 + k));
                if (args[args.size() - 4] < 0 || args[args.size() - 3] < 0) fail(path, lineNumber, "DFF needs d and clk");
            } else if (name == "LATCH") {
                if (argc != 3) fail(path, lineNumber, "LATCH needs d gate pol");
                args.push_back(node(3));
                args.push_back(node(4));
                long polarity = integer(5);
                if (args[args.size() - 1] < 0 || args[args.size() - 2] < 0 || (polarity != 0 && polarity != 1))
                    fail(path, lineNumber, "bad LATCH");
                op[id] = polarity ? OP_LATCH1 : OP_LATCH0;
            } else if (name == "RAMOUT") {
                if (argc != 2) fail(path, lineNumber, "RAMOUT needs macro and bit");
                long macro = integer(3), bit = integer(4);
                if (macro < 0 || bit < 0 || bit > 31) fail(path, lineNumber, "bad RAMOUT");
                op[id] = OP_RAMOUT;
                extra[id] = int(macro * 32 + bit);
            } else {
                fail(path, lineNumber, "unknown op '" + std::string(name) + "'");
            }
            argCount[id] = uint32_t(args.size()) - argStart[id];
            continue;
        }
        if (kind == "macro") {
            // macro <m> <instance> clk <n> ce <n> we <n> addr <8> wd <32>
            if (tokens.size() != 3 + 2 + 2 + 2 + 9 + 33) fail(path, lineNumber, "bad macro record");
            long index = integer(1);
            if (index != long(rawMacros.size())) fail(path, lineNumber, "macro records must be in index order");
            RawMacro macro;
            macro.instance = std::string(tokens[2]);
            if (tokens[3] != "clk" || tokens[5] != "ce" || tokens[7] != "we" || tokens[9] != "addr" || tokens[18] != "wd")
                fail(path, lineNumber, "bad macro record");
            macro.clk = node(4);
            macro.ce = node(6);
            macro.we = node(8);
            for (int k = 0; k < 8; k++) macro.addr[k] = node(10 + k);
            for (int k = 0; k < 32; k++) macro.wd[k] = node(19 + k);
            rawMacros.push_back(macro);
            continue;
        }
        if (kind == "po") {
            if (tokens.size() < 3) fail(path, lineNumber, "bad po record");
            rawPos.emplace_back(node(1), std::string(tokens[2]));
            continue;
        }
        if (kind == "scan") {
            if (tokens.size() < 8) fail(path, lineNumber, "bad scan record");
            RawScan cell{int(integer(1)), int(integer(2)), int(integer(3)), node(4), int(integer(5)),
                         std::string(tokens[6]), std::string(tokens[7])};
            if (cell.cell != int(rawScan.size())) fail(path, lineNumber, "scan records must be in cell index order");
            rawScan.push_back(cell);
            continue;
        }
        if (kind == "site") {
            if (tokens.size() < 7) fail(path, lineNumber, "bad site record");
            long id = integer(1);
            if (id < 0) fail(path, lineNumber, "bad site id");
            if (size_t(id) >= sites.size()) {
                sites.resize(size_t(id) + 1);
                siteSeen.resize(size_t(id) + 1, 0);
            }
            if (siteSeen[id]) fail(path, lineNumber, "site defined twice");
            siteSeen[id] = 1;
            Site& site = sites[id];
            site.node = node(2);
            if (site.node < 0) fail(path, lineNumber, "site without node");
            if (tokens[3] == "top") site.group = GROUP_TOP;
            else {
                long group = integer(3);
                if (group < 0 || group > 7) fail(path, lineNumber, "bad group");
                site.group = uint8_t(group);
            }
            if (tokens[4] == "logic") site.region = 0;
            else if (tokens[4] == "tck") site.region = 1;
            else fail(path, lineNumber, "bad region");
            site.moduleText = uint32_t(circuit.text.size());
            circuit.text.append(tokens[5]);
            circuit.text.push_back('\0');
            site.pinText = uint32_t(circuit.text.size());
            circuit.text.append(tokens[6]);
            circuit.text.push_back('\0');
            continue;
        }
        if (kind == "fault") {
            if (tokens.size() < 5) fail(path, lineNumber, "bad fault record");
            long id = integer(1);
            if (id < 0) fail(path, lineNumber, "bad fault id");
            if (size_t(id) >= faults.size()) {
                faults.resize(size_t(id) + 1);
                faultSeen.resize(size_t(id) + 1, 0);
            }
            if (faultSeen[id]) fail(path, lineNumber, "fault defined twice");
            faultSeen[id] = 1;
            Fault& fault = faults[id];
            fault.site = int(integer(2));
            long value = integer(3);
            if (value != 0 && value != 1) fail(path, lineNumber, "bad stuck value");
            fault.value = uint8_t(value);
            fault.representative = int(integer(4));
            fault.chain = 0;
            if (tokens.size() > 5) {
                if (tokens[5] != "chain") fail(path, lineNumber, "unknown fault flag");
                fault.chain = 1;
            }
            continue;
        }
        if (kind == "constrain" || kind == "shift" || kind == "tied") {
            if (tokens.size() != 3) fail(path, lineNumber, "bad " + std::string(kind) + " record");
            long value = integer(2);
            if (value != 0 && value != 1) fail(path, lineNumber, "bad value");
            auto& list = kind == "constrain" ? constrains : kind == "shift" ? shifts : tieds;
            list.emplace_back(std::string(tokens[1]), int(value));
            continue;
        }
        if (kind == "clock") {
            if (tokens.size() != 2) fail(path, lineNumber, "bad clock record");
            clockPorts.emplace_back(tokens[1]);
            continue;
        }
        if (kind == "setup") {
            rawSetup.emplace_back();
            bool pulse = false;
            // The step number is optional, so a bare integer in the first field is skipped.
            for (size_t k = 1; k < tokens.size(); k++) {
                if (k == 1 && toInteger(tokens[k], ok) >= 0 && ok) continue;
                if (tokens[k] == "pulse") { pulse = true; continue; }
                if (pulse) { rawSetup.back().second.emplace_back(tokens[k]); continue; }
                size_t equal = tokens[k].find('=');
                if (equal == std::string_view::npos) fail(path, lineNumber, "bad setup value");
                std::string_view valueText = tokens[k].substr(equal + 1);
                if (valueText != "0" && valueText != "1") fail(path, lineNumber, "bad setup value");
                rawSetup.back().first.emplace_back(std::string(tokens[k].substr(0, equal)), valueText == "1");
            }
            continue;
        }
        fail(path, lineNumber, "unknown record '" + std::string(kind) + "'");
    }
    if (nodeCount < 0) fail(path, lineNumber, "no circuit record");
    for (int id = 0; id < nodeCount; id++)
        if (!seen[id]) fail(path, lineNumber, "node " + std::to_string(id) + " is not defined");
    for (size_t id = 0; id < sites.size(); id++)
        if (!siteSeen[id]) fail(path, lineNumber, "site " + std::to_string(id) + " is not defined");
    for (size_t id = 0; id < faults.size(); id++) {
        if (!faultSeen[id]) fail(path, lineNumber, "fault " + std::to_string(id) + " is not defined");
        if (faults[id].site < 0 || size_t(faults[id].site) >= sites.size())
            fail(path, lineNumber, "fault " + std::to_string(id) + " names an unknown site");
        if (faults[id].representative < 0 || size_t(faults[id].representative) >= faults.size())
            fail(path, lineNumber, "fault " + std::to_string(id) + " names an unknown representative");
    }
    for (size_t id = 0; id < faults.size(); id++) {
        const Fault& head = faults[faults[id].representative];
        if (head.representative != faults[id].representative)
            fail(path, lineNumber, "fault " + std::to_string(id) + " has a representative that is not a head");
    }
    data.clear();
    data.shrink_to_fit();

    // Levelize: sources at level 0, latches are combinational
    std::vector<int32_t> level(nodeCount, -1);
    {
        std::vector<uint32_t> outStart(nodeCount + 1, 0);
        for (int id = 0; id < nodeCount; id++)
            if (!isSource(op[id]))
                for (uint32_t k = 0; k < argCount[id]; k++) outStart[args[argStart[id] + k] + 1]++;
        for (int id = 0; id < nodeCount; id++) outStart[id + 1] += outStart[id];
        std::vector<int32_t> out(outStart[nodeCount]);
        std::vector<uint32_t> fill(outStart.begin(), outStart.end() - 1);
        for (int id = 0; id < nodeCount; id++)
            if (!isSource(op[id]))
                for (uint32_t k = 0; k < argCount[id]; k++) out[fill[args[argStart[id] + k]]++] = id;
        std::vector<uint32_t> pending(nodeCount, 0);
        std::vector<int32_t> queue;
        queue.reserve(nodeCount);
        for (int id = 0; id < nodeCount; id++) {
            if (isSource(op[id])) { level[id] = 0; queue.push_back(id); }
            else pending[id] = argCount[id];
        }
        for (size_t head = 0; head < queue.size(); head++) {
            int id = queue[head];
            for (uint32_t k = outStart[id]; k < outStart[id + 1]; k++) {
                int next = out[k];
                level[next] = std::max(level[next], level[id] + 1);
                if (--pending[next] == 0) queue.push_back(next);
            }
        }
        if (int(queue.size()) != nodeCount) {
            // Walk back through unlevelled inputs until a node repeats to name one loop
            int start = -1;
            for (int id = 0; id < nodeCount && start < 0; id++)
                if (pending[id] > 0) start = id;
            std::vector<int> walk;
            std::vector<int> at(nodeCount, -1);
            int current = start;
            while (at[current] < 0) {
                at[current] = int(walk.size());
                walk.push_back(current);
                int next = -1;
                for (uint32_t k = 0; k < argCount[current]; k++) {
                    int input = args[argStart[current] + k];
                    if (!isSource(op[input]) && pending[input] > 0) { next = input; break; }
                }
                current = next;
            }
            std::string loop;
            for (size_t k = size_t(at[current]); k < walk.size() && k < size_t(at[current]) + 40; k++)
                loop += " " + std::to_string(walk[k]);
            size_t stuck = size_t(nodeCount) - queue.size();
            fail(path, 0, "combinational loop (" + std::to_string(stuck) + " nodes unlevelled), loop through nodes" + loop);
        }
    }

    // Renumber nodes in level order
    std::vector<int32_t> newId(nodeCount);
    {
        int top = 0;
        for (int id = 0; id < nodeCount; id++) top = std::max(top, level[id]);
        circuit.maxLevel = top;
        std::vector<uint32_t> count(top + 2, 0);
        for (int id = 0; id < nodeCount; id++) count[level[id] + 1]++;
        for (int l = 0; l <= top; l++) count[l + 1] += count[l];
        circuit.sourceCount = int(count[1]);
        circuit.originalId.resize(nodeCount);
        for (int id = 0; id < nodeCount; id++) {
            newId[id] = int32_t(count[level[id]]++);
            circuit.originalId[newId[id]] = id;
        }
    }
    auto remap = [&](int id) { return id < 0 ? -1 : newId[id]; };

    // Node arrays and fanin lists
    circuit.nodeCount = nodeCount;
    circuit.op.resize(nodeCount);
    circuit.aux.assign(nodeCount, -1);
    circuit.level.resize(nodeCount);
    circuit.faninStart.assign(nodeCount + 1, 0);
    for (int n = 0; n < nodeCount; n++) {
        int id = circuit.originalId[n];
        circuit.op[n] = op[id];
        circuit.level[n] = level[id];
        circuit.faninStart[n + 1] = circuit.faninStart[n] + argCount[id];
    }
    circuit.fanin.resize(circuit.faninStart[nodeCount]);
    for (int n = 0; n < nodeCount; n++) {
        int id = circuit.originalId[n];
        for (uint32_t k = 0; k < argCount[id]; k++)
            circuit.fanin[circuit.faninStart[n] + k] = remap(args[argStart[id] + k]);
    }
    args.clear();
    args.shrink_to_fit();

    // Primary inputs and their roles
    std::unordered_map<std::string, int> inputOf;
    for (int n = 0; n < nodeCount; n++) {
        if (circuit.op[n] != OP_PI) continue;
        int id = circuit.originalId[n];
        PrimaryInput input{piPorts[extra[id]], n, PI_FREE, -1, -1, -1};
        if (inputOf.count(input.port)) fail(path, 0, "port " + input.port + " has two PI nodes");
        inputOf[input.port] = int(circuit.inputs.size());
        circuit.inputs.push_back(input);
    }
    // Keep the file's order of inputs for the pattern file
    std::sort(circuit.inputs.begin(), circuit.inputs.end(), [&](const PrimaryInput& a, const PrimaryInput& b) {
        return circuit.originalId[a.node] < circuit.originalId[b.node];
    });
    inputOf.clear();
    for (size_t k = 0; k < circuit.inputs.size(); k++) {
        inputOf[circuit.inputs[k].port] = int(k);
        circuit.aux[circuit.inputs[k].node] = int(k);
    }
    auto inputIndex = [&](const std::string& port, const char* what) {
        auto found = inputOf.find(port);
        if (found == inputOf.end()) fail(path, 0, std::string(what) + " names unknown port " + port);
        return found->second;
    };
    for (auto& [port, value] : constrains) {
        PrimaryInput& input = circuit.inputs[inputIndex(port, "constrain")];
        input.role = PI_CONSTRAINED;
        input.captureValue = int8_t(value);
    }
    for (auto& [port, value] : shifts) circuit.inputs[inputIndex(port, "shift")].shiftValue = int8_t(value);
    for (auto& [port, value] : tieds) circuit.inputs[inputIndex(port, "tied")].tiedValue = int8_t(value);
    for (auto& port : clockPorts) {
        int index = inputIndex(port, "clock");
        if (circuit.inputs[index].role == PI_CONSTRAINED) fail(path, 0, "clock " + port + " is also constrained");
        circuit.inputs[index].role = PI_CLOCK;
        circuit.clocks.push_back(index);
    }
    for (size_t k = 0; k < circuit.inputs.size(); k++)
        if (circuit.inputs[k].role == PI_FREE) circuit.freeInputs.push_back(int(k));
    for (auto& [values, pulses] : rawSetup) {
        SetupStep step;
        for (auto& [port, value] : values) step.values.emplace_back(inputIndex(port, "setup"), value);
        for (auto& port : pulses) {
            step.pulses.push_back(inputIndex(port, "setup pulse"));
        }
        circuit.setup.push_back(step);
    }

    // Flops and latches
    for (int n = 0; n < nodeCount; n++) {
        const int32_t* in = circuit.faninsOf(n);
        if (circuit.op[n] == OP_DFF) {
            circuit.aux[n] = int(circuit.flops.size());
            circuit.flops.push_back(Flop{n, in[0], in[1], in[2], in[3], -1});
        } else if (isLatch(circuit.op[n])) {
            circuit.aux[n] = int(circuit.latches.size());
            circuit.latches.push_back(n);
        } else if (circuit.op[n] == OP_RAMOUT) {
            circuit.aux[n] = extra[circuit.originalId[n]];
        }
    }

    // Macros
    for (auto& raw : rawMacros) {
        Macro macro;
        macro.instance = raw.instance;
        macro.clk = remap(raw.clk);
        macro.ce = remap(raw.ce);
        macro.we = remap(raw.we);
        for (int k = 0; k < 8; k++) macro.addr[k] = remap(raw.addr[k]);
        for (int k = 0; k < 32; k++) macro.wd[k] = remap(raw.wd[k]);
        for (int k = 0; k < 32; k++) macro.out[k] = -1;
        if (macro.clk < 0 || macro.ce < 0 || macro.we < 0) fail(path, 0, "macro " + raw.instance + " has an open input");
        for (int k = 0; k < 8; k++) if (macro.addr[k] < 0) fail(path, 0, "macro " + raw.instance + " has an open input");
        for (int k = 0; k < 32; k++) if (macro.wd[k] < 0) fail(path, 0, "macro " + raw.instance + " has an open input");
        circuit.macros.push_back(macro);
    }
    for (int n = 0; n < nodeCount; n++) {
        if (circuit.op[n] != OP_RAMOUT) continue;
        int macro = circuit.aux[n] / 32, bit = circuit.aux[n] % 32;
        if (macro >= int(circuit.macros.size()))
            fail(path, 0, "RAMOUT node " + std::to_string(circuit.originalId[n]) + " names an unknown macro");
        if (circuit.macros[macro].out[bit] >= 0)
            fail(path, 0, "two RAMOUT nodes for macro " + std::to_string(macro) + " bit " + std::to_string(bit));
        circuit.macros[macro].out[bit] = n;
    }

    // Scan cells
    for (auto& raw : rawScan) {
        int n = remap(raw.node);
        if (n < 0 || circuit.op[n] != OP_DFF) fail(path, 0, "scan cell " + raw.name + " is not a DFF node");
        int flop = circuit.aux[n];
        if (circuit.flops[flop].scanCell >= 0) fail(path, 0, "flop of scan cell " + raw.name + " listed twice");
        circuit.flops[flop].scanCell = int(circuit.scan.size());
        circuit.scan.push_back(ScanCell{raw.chain, raw.position, flop, raw.inversion, raw.clock, raw.name});
    }

    // Outputs, sites, faults
    circuit.isPo.assign(nodeCount, 0);
    circuit.firstPo.assign(nodeCount, -1);
    for (auto& [id, port] : rawPos) {
        int n = remap(id);
        if (n < 0) fail(path, 0, "po " + port + " without node");
        if (circuit.firstPo[n] < 0) circuit.firstPo[n] = int(circuit.pos.size());
        circuit.pos.emplace_back(n, port);
        circuit.isPo[n] = 1;
    }
    for (auto& site : sites) site.node = remap(site.node);
    circuit.sites = std::move(sites);
    circuit.faults = std::move(faults);

    // Fanout lists, flop pins included
    circuit.fanoutStart.assign(nodeCount + 1, 0);
    for (int n = 0; n < nodeCount; n++)
        for (uint32_t k = circuit.faninStart[n]; k < circuit.faninStart[n + 1]; k++)
            if (circuit.fanin[k] >= 0) circuit.fanoutStart[circuit.fanin[k] + 1]++;
    for (int n = 0; n < nodeCount; n++) circuit.fanoutStart[n + 1] += circuit.fanoutStart[n];
    circuit.fanout.resize(circuit.fanoutStart[nodeCount]);
    {
        std::vector<uint32_t> fill(circuit.fanoutStart.begin(), circuit.fanoutStart.end() - 1);
        for (int n = 0; n < nodeCount; n++)
            for (uint32_t k = circuit.faninStart[n]; k < circuit.faninStart[n + 1]; k++)
                if (circuit.fanin[k] >= 0) circuit.fanout[fill[circuit.fanin[k]]++] = n;
    }

    // Macro readers of each node
    circuit.macroUseStart.assign(nodeCount + 1, 0);
    circuit.macroClockUse.assign(nodeCount, 0);
    auto forEachMacroInput = [&](const Macro& macro, auto&& visit) {
        visit(macro.clk);
        visit(macro.ce);
        visit(macro.we);
        for (int k = 0; k < 8; k++) visit(macro.addr[k]);
        for (int k = 0; k < 32; k++) visit(macro.wd[k]);
    };
    for (auto& macro : circuit.macros) {
        std::vector<int> inputsOfMacro;
        forEachMacroInput(macro, [&](int n) { inputsOfMacro.push_back(n); });
        std::sort(inputsOfMacro.begin(), inputsOfMacro.end());
        inputsOfMacro.erase(std::unique(inputsOfMacro.begin(), inputsOfMacro.end()), inputsOfMacro.end());
        for (int n : inputsOfMacro) circuit.macroUseStart[n + 1]++;
        circuit.macroClockUse[macro.clk] = 1;
    }
    for (int n = 0; n < nodeCount; n++) circuit.macroUseStart[n + 1] += circuit.macroUseStart[n];
    circuit.macroUse.resize(circuit.macroUseStart[nodeCount]);
    {
        std::vector<uint32_t> fill(circuit.macroUseStart.begin(), circuit.macroUseStart.end() - 1);
        for (size_t m = 0; m < circuit.macros.size(); m++) {
            std::vector<int> inputsOfMacro;
            forEachMacroInput(circuit.macros[m], [&](int n) { inputsOfMacro.push_back(n); });
            std::sort(inputsOfMacro.begin(), inputsOfMacro.end());
            inputsOfMacro.erase(std::unique(inputsOfMacro.begin(), inputsOfMacro.end()), inputsOfMacro.end());
            for (int n : inputsOfMacro) circuit.macroUse[fill[n]++] = int(m);
        }
    }

    // Reach flags, from the outputs back
    circuit.reach.assign(nodeCount, 0);
    for (int n = nodeCount - 1; n >= 0; n--) {
        uint8_t flags = circuit.isPo[n] ? (REACH_PO | REACH_OBSERVE) : 0;
        if (circuit.macroUseStart[n + 1] > circuit.macroUseStart[n]) flags |= REACH_STATE | REACH_MACRO;
        if (circuit.macroClockUse[n]) flags |= REACH_CLOCK;
        for (uint32_t k = circuit.fanoutStart[n]; k < circuit.fanoutStart[n + 1]; k++) {
            int m = circuit.fanout[k];
            uint8_t mop = circuit.op[m];
            if (mop == OP_DFF) {
                const Flop& flop = circuit.flops[circuit.aux[m]];
                flags |= REACH_STATE | REACH_OBSERVE;
                if (flop.clk == n || flop.setn == n || flop.resetn == n) flags |= REACH_CLOCK;
            } else if (isLatch(mop)) {
                flags |= REACH_STATE | REACH_LATCH | REACH_OBSERVE | circuit.reach[m];
            } else {
                flags |= circuit.reach[m];
            }
        }
        circuit.reach[n] = flags;
    }
}
