#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "Vscan_shift_top.h"
#include "verilated.h"

// one scan_in word a line in, scan_out after each rising edge out
int main(int argc, char** argv) {
    const char* paths[2] = {nullptr, nullptr};
    int given = 0;
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] != '+' && given < 2) {
            paths[given++] = argv[i];
        }
    }
    if (given != 2) {
        std::fprintf(stderr, "usage: %s STIMULUS RESPONSE\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(paths[0], "r");
    FILE* response = std::fopen(paths[1], "w");
    if (!stimulus || !response) {
        std::fprintf(stderr, "cannot open %s or %s\n", paths[0], paths[1]);
        return 2;
    }

    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vscan_shift_top top{&context};

    // shift mode, resets released, functional inputs idle
    top.clk = 0;
    top.aclk = 0;
    top.rst_n = 1;
    top.aresetn = 1;
    top.scan_en = 1;
    top.test_mode = 1;
    top.scan_in = 0;
    top.eval();

    // both clocks at 40 ns, in phase
    const uint64_t half_period_ps = 20000;
    unsigned word = 0;
    long cycles = 0;
    while (std::fscanf(stimulus, "%x", &word) == 1) {
        top.scan_in = word & 0xffffu;
        top.eval();
        context.timeInc(half_period_ps);
        top.clk = 1;
        top.aclk = 1;
        top.eval();
        std::fprintf(response, "%04x\n", static_cast<unsigned>(top.scan_out));
        context.timeInc(half_period_ps);
        top.clk = 0;
        top.aclk = 0;
        top.eval();
        cycles++;
    }
    top.final();
    std::fclose(stimulus);
    std::fclose(response);
    std::printf("shift cycles: %ld\n", cycles);
    return cycles > 0 ? 0 : 2;
}
