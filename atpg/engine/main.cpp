// Command line of the stuck-at pattern generator
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <sys/stat.h>

#include "engine.h"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: atpg generate --circuit C --out DIR --threads N --seed S [--templates T]\n"
                 "                     [--backtrack-limit L] [--random-limit B] [--random-stop F]\n"
                 "                     [--window W] [--attempts A] [--visits V] [--shift-latches 0|1]\n"
                 "                     [--shut-groups 0|1]\n"
                 "       atpg faultsim --circuit C --patterns P --out DIR --threads N [--shift-latches 0|1]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) return usage();
    Options options;
    options.command = argv[1];
    if (options.command != "generate" && options.command != "faultsim") return usage();
    for (int k = 2; k < argc; k++) {
        std::string name = argv[k];
        if (k + 1 >= argc) return usage();
        std::string value = argv[++k];
        char* end = nullptr;
        auto number = [&]() {
            long long parsed = std::strtoll(value.c_str(), &end, 10);
            if (*end != '\0') {
                std::fprintf(stderr, "atpg: error: %s needs a number, got %s\n", name.c_str(), value.c_str());
                std::exit(2);
            }
            return parsed;
        };
        if (name == "--circuit") options.circuit = value;
        else if (name == "--out") options.out = value;
        else if (name == "--templates") options.templates = value;
        else if (name == "--patterns") options.patterns = value;
        else if (name == "--threads") options.threads = int(number());
        else if (name == "--seed") options.seed = uint64_t(number());
        else if (name == "--backtrack-limit") options.backtrackLimit = int(number());
        else if (name == "--random-limit") options.randomLimit = int(number());
        else if (name == "--random-stop") options.randomStop = std::atof(value.c_str());
        else if (name == "--window") options.window = int(number());
        else if (name == "--attempts") options.attempts = int(number());
        else if (name == "--visits") options.visits = int(number());
        else if (name == "--shift-latches") options.shiftLatches = int(number());
        else if (name == "--shut-groups") options.shutGroups = int(number());
        else {
            std::fprintf(stderr, "atpg: error: unknown option %s\n", name.c_str());
            return usage();
        }
    }
    if (options.circuit.empty() || options.out.empty()) return usage();
    if (options.command == "faultsim" && options.patterns.empty()) return usage();
    if (options.threads < 1 || options.threads > 64) {
        std::fprintf(stderr, "atpg: error: --threads must be 1 to 64\n");
        return 2;
    }
    if (options.window < 1) options.window = 1;
    mkdir(options.out.c_str(), 0777);
    struct stat info;
    if (stat(options.out.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) {
        std::fprintf(stderr, "atpg: error: cannot create %s\n", options.out.c_str());
        return 1;
    }

    double started = nowSeconds();
    Circuit circuit;
    readCircuit(options.circuit, circuit);
    std::printf("atpg: read %s in %.1f s\n", options.circuit.c_str(), nowSeconds() - started);
    std::fflush(stdout);
    Engine engine(circuit, options);
    return options.command == "generate" ? engine.generate() : engine.faultsim();
}
