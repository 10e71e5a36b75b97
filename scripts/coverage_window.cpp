#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_cov.h"

static double plusarg(VerilatedContext* context, const std::string& name, double fallback) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    return match.empty() ? fallback : std::atof(match.substr(name.size() + 1).c_str());
}

// Line coverage of the events after +window_from_ns and up to +window_to_ns, written to +window_file.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
    const double ticks = std::pow(10.0, -9 - context->timeprecision());
    const double from = plusarg(context.get(), "window_from_ns=", -1.0) * ticks;
    const double to = plusarg(context.get(), "window_to_ns=", INFINITY) * ticks;
    const std::string match = context->commandArgsPlusMatch("window_file=");
    const std::string file = match.empty() ? "coverage.dat" : match.substr(13);

    bool zeroed = from < 0;
    bool written = false;
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (!zeroed && next > from) {
            context->coveragep()->zero();
            zeroed = true;
        }
        if (!written && next > to) {
            context->coveragep()->write(file.c_str());
            written = true;
        }
        context->time(next);
    }
    top->final();
    if (!written) context->coveragep()->write(file.c_str());
    return 0;
}
