// Activity run of the power check

#include <cstdlib>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
// The model's header comes as a bare name, because a hierarchical build
// passes compiler flags on without their quotes
#define POWER_STRING(name) #name
#define POWER_HEADER(name) POWER_STRING(name)
#include POWER_HEADER(POWER_MODEL_HEADER)

// Write the activity of one time window
// POWER_WINDOW holds "START_NS END_NS FILE". Without it the bench runs to
// its end and nothing is traced.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<POWER_MODEL>(context.get());

    double start_ns = -1.0;
    double end_ns = -1.0;
    char file[4096] = {0};
    const char* window = std::getenv("POWER_WINDOW");
    if (window && std::sscanf(window, "%lf %lf %4095s", &start_ns, &end_ns, file) != 3) {
        std::fprintf(stderr, "power_main: POWER_WINDOW unreadable: %s\n", window);
        return 2;
    }

    // Convert the model's time unit to ns
    double ns_per_tick = 1.0;
    for (int unit = context->timeprecision(); unit < -9; unit++) ns_per_tick /= 10.0;

    std::unique_ptr<VerilatedSaifC> trace;
    bool traced = false;
    while (!context->gotFinish()) {
        double now_ns = context->time() * ns_per_tick;
        if (window && !trace && !traced && now_ns >= start_ns) {
            trace = std::make_unique<VerilatedSaifC>();
            model->trace(trace.get(), 99);
            trace->open(file);
            std::printf("power_main: tracing from tick %llu (%.1f ns) into %s\n",
                        static_cast<unsigned long long>(context->time()), now_ns, file);
        }
        model->eval();
        if (trace) trace->dump(context->time());
        if (trace && now_ns >= end_ns) {
            trace->close();
            trace.reset();
            traced = true;
            std::printf("power_main: traced until %.1f ns\n", now_ns);
            break;
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    if (window && !traced) {
        std::fprintf(stderr, "power_main: the run ended before the window closed\n");
        return 2;
    }
    model->final();
    return 0;
}
