// Enable duty simulation

#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vduty.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static double plusarg_ns(VerilatedContext* context, const char* name, double fallback) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = context->commandArgsPlusMatch(name);
    return found.size() > prefix.size() + 1 ? atof(found.c_str() + prefix.size() + 1) : fallback;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vduty>(context.get());

    // read the window and the trace file
    const double from_ns = plusarg_ns(context.get(), "duty_from_ns", INFINITY);
    const double to_ns = plusarg_ns(context.get(), "duty_to_ns", INFINITY);
    const std::string trace_arg = context->commandArgsPlusMatch("duty_trace");
    const std::string trace_path = trace_arg.empty() ? "" : trace_arg.substr(std::string("+duty_trace=").size());
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());

    // dump only the window so that the trace stays small
    VerilatedVcdC trace;
    bool tracing = false;
    while (!context->gotFinish()) {
        top->eval();
        const double now_ns = context->time() / ticks_per_ns;
        if (!tracing && !trace_path.empty() && now_ns >= from_ns && now_ns <= to_ns) {
            top->trace(&trace, 99);
            trace.open(trace_path.c_str());
            tracing = true;
        }
        if (tracing && now_ns <= to_ns) trace.dump(context->time());
        if (tracing && now_ns > to_ns && trace.isOpen()) trace.close();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (trace.isOpen()) trace.close();
    return 0;
}
