// Activity window harness

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

// value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string head = std::string(name) + "=";
    const char* match = context->commandArgsPlusMatch(head.c_str());
    if (!match || !*match) return "";
    const char* value = std::strchr(match, '=');
    return value ? std::string(value + 1) : "";
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // window in nanoseconds, and the files to write
    const std::string from_text = plusarg(context.get(), "activity_from_ns");
    const std::string to_text = plusarg(context.get(), "activity_to_ns");
    const std::string window_path = plusarg(context.get(), "activity_file");
    const std::string start_path = plusarg(context.get(), "activity_start_file");
    const bool traced = !from_text.empty();
    if (traced && (to_text.empty() || window_path.empty() || start_path.empty())) {
        std::fprintf(stderr, "activity: a window needs its end and both files\n");
        return 2;
    }

    auto model = std::make_unique<Vbench>(context.get());

    // one file for the opening instant and one for the window
    VerilatedSaifC opening;
    VerilatedSaifC trace;

    // convert the window to simulation ticks
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = traced ? std::llround(std::atof(from_text.c_str()) * ticks_per_ns) : 0;
    const uint64_t to = traced ? std::llround(std::atof(to_text.c_str()) * ticks_per_ns) : 0;
    if (traced && to <= from) {
        std::fprintf(stderr, "activity: window %s to %s ns is empty\n", from_text.c_str(), to_text.c_str());
        return 2;
    }

    enum { before, inside, after } state = before;
    while (!context->gotFinish()) {
        model->eval();
        const uint64_t now = context->time();

        // open at the first edge of the window
        // Tracing is switched on only here, because a model that may trace runs
        // about three times slower. The writer counts a toggle for every bit
        // that is 1 when a file opens, so a file of no length is written first
        // at the same instant and its counts are taken off later.
        if (traced && state == before && now >= from) {
            if (now != from) {
                std::fprintf(stderr, "activity: no time step at the window start, %llu ticks\n",
                             static_cast<unsigned long long>(from));
                return 3;
            }
            context->traceEverOn(true);
            model->trace(&opening, 99);
            model->trace(&trace, 99);
            opening.open(start_path.c_str());
            opening.dump(0);
            opening.close();
            trace.open(window_path.c_str());
            state = inside;
            std::fprintf(stderr, "activity: window opened at %.3f ns\n", now / ticks_per_ns);
        }

        // Times count from the window start, so that the durations cover the window alone.
        if (state == inside) trace.dump(now - from);

        // close at the last edge and end the run
        // The bench's verdict comes from a run without a window.
        if (state == inside && now >= to) {
            if (now != to) {
                std::fprintf(stderr, "activity: no time step at the window end, %llu ticks\n",
                             static_cast<unsigned long long>(to));
                return 3;
            }
            trace.close();
            state = after;
            std::fprintf(stderr, "activity: window closed at %.3f ns\n", now / ticks_per_ns);
            break;
        }

        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();

    if (traced && state != after) {
        std::fprintf(stderr, "activity: the run ended before the window closed\n");
        return 3;
    }
    return context->gotError() ? 1 : 0;
}
