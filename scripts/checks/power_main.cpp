// Activity run of the power check

#include <sys/types.h>
#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"

// The model's header comes as a bare name, because a hierarchical build
// passes compiler flags on without their quotes
#define POWER_STRING(name) #name
#define POWER_HEADER(name) POWER_STRING(name)
#include POWER_HEADER(POWER_MODEL_HEADER)

struct Window {
    double start_ns;
    double end_ns;
    std::string file;
};

// Trace one window in a copy of the run
// The copy forks off at the window's start, traces until its end and exits,
// while the run itself goes on untraced, so every window comes from one run.
static int trace_window(VerilatedContext* context, POWER_MODEL* model, const Window& window, double ns_per_tick) {
    auto trace = std::make_unique<VerilatedSaifC>();
    model->trace(trace.get(), 99);
    trace->open(window.file.c_str());
    std::printf("power_main: tracing from tick %llu (%.1f ns) into %s\n",
                static_cast<unsigned long long>(context->time()), context->time() * ns_per_tick, window.file.c_str());
    std::fflush(stdout);
    while (!context->gotFinish()) {
        model->eval();
        trace->dump(context->time());
        if (context->time() * ns_per_tick >= window.end_ns) {
            trace->close();
            std::printf("power_main: traced %s until %.1f ns\n", window.file.c_str(), context->time() * ns_per_tick);
            std::fflush(stdout);
            return 0;
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    std::fprintf(stderr, "power_main: the run ended before %s closed\n", window.file.c_str());
    return 2;
}

// Run the bench, tracing the windows that POWER_WINDOWS names
// POWER_WINDOWS holds "START_NS END_NS FILE" for each window, in order of
// time. Without it the bench runs to its end and nothing is traced.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<POWER_MODEL>(context.get());

    std::vector<Window> windows;
    if (const char* text = std::getenv("POWER_WINDOWS")) {
        std::istringstream fields(text);
        Window window;
        while (fields >> window.start_ns >> window.end_ns >> window.file) windows.push_back(window);
        if (windows.empty() || !fields.eof()) {
            std::fprintf(stderr, "power_main: POWER_WINDOWS unreadable: %s\n", text);
            return 2;
        }
    }

    // Convert the model's time unit to ns
    double ns_per_tick = 1.0;
    for (int unit = context->timeprecision(); unit < -9; unit++) ns_per_tick /= 10.0;

    size_t next = 0;
    std::vector<pid_t> copies;
    while (!context->gotFinish()) {
        double now_ns = context->time() * ns_per_tick;
        if (next < windows.size() && now_ns >= windows[next].start_ns) {
            std::fflush(stdout);
            pid_t copy = fork();
            if (copy < 0) {
                std::perror("power_main: fork");
                return 2;
            }
            if (copy == 0) _exit(trace_window(context.get(), model.get(), windows[next], ns_per_tick));
            copies.push_back(copy);
            next++;
        }
        model->eval();
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();

    // Wait for every traced copy
    int failed = next < windows.size();
    if (failed) std::fprintf(stderr, "power_main: the run ended before every window opened\n");
    for (pid_t copy : copies) {
        int status = 0;
        if (waitpid(copy, &status, 0) < 0 || !WIFEXITED(status) || WEXITSTATUS(status) != 0) failed = 1;
    }
    std::fflush(stdout);
    return failed ? 2 : 0;
}
