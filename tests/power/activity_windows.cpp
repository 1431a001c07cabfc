#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "Vstimulus.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? std::string() : match.substr(name.size() + 2);
}

static uint64_t picoseconds(const std::string& nanoseconds) {
    return static_cast<uint64_t>(std::llround(std::atof(nanoseconds.c_str()) * 1000.0));
}

static std::string name(uint64_t window, const char* suffix) {
    char text[40];
    snprintf(text, sizeof text, "_%04llu%s.saif", static_cast<unsigned long long>(window), suffix);
    return text;
}

// A file's first dump counts a toggle on every net that is high, as if it had been low before. A file of that
// single dump, taken where a window opens, tells which toggles to take off.
static void probe(VerilatedSaifC& saif, const std::string& stem, uint64_t window, uint64_t time) {
    saif.open((stem + name(window, "_start")).c_str());
    saif.dump(time);
    saif.close();
}

int main(int argc, char** argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vstimulus model(&context);

    // WINDOWS
    // Window k runs from start + k * length to the next boundary or to the end of the load. This run writes windows
    // first to last - 1. Without them it runs the bench to its end like any other simulation.
    std::string stem = plusarg(context, "windows_file");
    uint64_t start = 0;
    uint64_t length = 0;
    uint64_t end = 0;
    uint64_t first = 0;
    uint64_t last = 0;
    if (!stem.empty()) {
        start = picoseconds(plusarg(context, "windows_from_ns"));
        length = picoseconds(plusarg(context, "windows_ns"));
        end = picoseconds(plusarg(context, "windows_to_ns"));
        first = std::strtoull(plusarg(context, "windows_first").c_str(), nullptr, 10);
        last = std::strtoull(plusarg(context, "windows_last").c_str(), nullptr, 10);
        if (!length || end <= start || last <= first || start + first * length >= end) {
            fprintf(stderr, "windows: the window plusargs do not describe a window\n");
            return 2;
        }
    }

    // Tracing starts with the first window, because the simulation runs several times slower once it is on.
    VerilatedSaifC saif;
    bool traced = false;
    uint64_t window = first;
    uint64_t boundary = start + first * length;
    bool open = false;
    while (!context.gotFinish()) {
        model.eval();
        if (open) saif.dump(context.time());
        if (!model.eventsPending()) break;
        uint64_t next = model.nextTimeSlot();

        // Files close and open at the boundary itself, ahead of any event at that time.
        while (!stem.empty() && window < last && next >= boundary) {
            context.time(boundary);
            if (open) {
                saif.dump(boundary);
                saif.close();
                open = false;
                printf("FIGURE window_%llu_end_ns %.3f\n", static_cast<unsigned long long>(window), boundary / 1000.0);
                window++;
            }
            if (window < last && boundary < end) {
                if (!traced) {
                    context.traceEverOn(true);
                    model.trace(&saif, 99);
                    traced = true;
                }
                probe(saif, stem, window, boundary);
                saif.open((stem + name(window, "")).c_str());
                saif.dump(boundary);
                open = true;
                printf("FIGURE window_%llu_start_ns %.3f\n", static_cast<unsigned long long>(window),
                       boundary / 1000.0);
                boundary = std::min(boundary + length, end);
            } else {
                if (boundary == end) probe(saif, stem, window, boundary);
                last = window;
            }
        }
        if (!stem.empty() && window >= last) break;
        context.time(next);
    }

    if (open) {
        fprintf(stderr, "windows: the bench ended inside window %llu\n", static_cast<unsigned long long>(window));
        return 2;
    }
    if (!stem.empty()) {
        printf("FIGURE windows_written %llu\n", static_cast<unsigned long long>(window - first));
    }
    model.final();
    return 0;
}
