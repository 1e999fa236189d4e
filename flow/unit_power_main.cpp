// Verilator main of the unit power run: the bench as usual, with SAIF activity
// recorded only inside the window that unit_power_window marks.
#include <chrono>
#include <cstdio>
#include <memory>
#include <string>

#include "Vdrumlin_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static int window_state = -1;

extern "C" void unit_power_window_mark(int open) { window_state = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vdrumlin_tb> top{new Vdrumlin_tb{context.get(), ""}};

    std::string path = "activity.saif";
    const char* plusarg = context->commandArgsPlusMatch("saif=");
    if (plusarg[0]) path = std::string(plusarg).substr(6);

    VerilatedSaifC saif;
    top->trace(&saif, 99);
    bool done = false;
    const auto start = std::chrono::steady_clock::now();
    uint64_t next_report = 1000000;

    while (!context->gotFinish()) {
        top->eval();
        if (window_state == 1 && !saif.isOpen() && !done) {
            saif.open(path.c_str());
        }
        if (saif.isOpen()) saif.dump(context->time());
        if (window_state == 0 && saif.isOpen()) {
            saif.close();
            done = true;
        }
        if (context->time() >= next_report) {
            const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            std::fprintf(stderr, "PROGRESS %.0f ns after %.0f s\n", context->time() / 1000.0, seconds);
            next_report += 1000000;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif.isOpen()) saif.close();
    top->final();
    return 0;
}
