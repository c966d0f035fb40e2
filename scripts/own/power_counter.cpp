// Toggle and high-time counter for every net of the chip and lane netlists, as a Verilator main
#include "Vuruk_tb.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

namespace {

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "power_counter: FAIL: %s\n", message.c_str());
    std::fflush(stdout);
    std::exit(1);
}

// Up to 32 bits of one variable, read as one word
struct Chunk {
    const void* data;
    int bytes;
    int width;
    uint32_t mask;
    uint32_t previous;
    size_t first_bit;
};

struct Counts {
    std::vector<uint64_t> toggles;
    std::vector<uint64_t> high_ps;
};

class Counter {
public:
    void add_scope(const VerilatedScope* scope, const std::string& prefix) {
        if (!scope->varsp()) return;
        for (const auto& entry : *scope->varsp()) {
            const VerilatedVar& var = entry.second;
            std::string name = entry.first;
            if (!name.empty() && name[0] == '\\') name = name.substr(1);
            while (!name.empty() && name.back() == ' ') name.pop_back();
            if (var.udims() != 0) fail("unpacked array " + prefix + name + " in a netlist");
            if (var.pdims() > 1) fail("multi-dimensional " + prefix + name + " in a netlist");
            int width = var.entBits();
            int low = var.pdims() ? var.packedRanges()[0].low() : 0;
            bool vector = var.pdims() == 1;
            int bytes;
            switch (var.vltype()) {
            case VLVT_UINT8: bytes = 1; break;
            case VLVT_UINT16: bytes = 2; break;
            case VLVT_UINT32: bytes = 4; break;
            case VLVT_UINT64: bytes = 8; break;
            case VLVT_WDATA: bytes = 0; break;
            default: fail("variable " + prefix + name + " of an unknown type");
            }
            for (int offset = 0; offset < width; offset += 32) {
                Chunk chunk;
                chunk.width = std::min(32, width - offset);
                chunk.mask = chunk.width == 32 ? 0xffffffffu : ((1u << chunk.width) - 1u);
                chunk.first_bit = names.size();
                if (bytes == 0) {
                    chunk.data = static_cast<const uint32_t*>(var.datap()) + offset / 32;
                    chunk.bytes = 4;
                } else if (bytes == 8) {
                    chunk.data = static_cast<const uint8_t*>(var.datap()) + offset / 8;
                    chunk.bytes = 4;
                } else {
                    chunk.data = var.datap();
                    chunk.bytes = bytes;
                }
                chunk.previous = 0;
                for (int bit = 0; bit < chunk.width; bit++) {
                    std::string bit_name = prefix + name;
                    if (vector) bit_name += "[" + std::to_string(low + offset + bit) + "]";
                    names.push_back(bit_name);
                    high_since.push_back(0);
                }
                chunks.push_back(chunk);
            }
        }
    }

    // Values after the first evaluation count as the start, not as toggles
    void start() {
        now.toggles.assign(names.size(), 0);
        now.high_ps.assign(names.size(), 0);
        for (Chunk& chunk : chunks) chunk.previous = read(chunk);
    }

    // Returns the bits that changed since the last sample, by index
    void sample(uint64_t time_ps, std::vector<std::pair<size_t, bool>>* changes) {
        for (Chunk& chunk : chunks) {
            uint32_t value = read(chunk);
            uint32_t diff = value ^ chunk.previous;
            if (!diff) continue;
            chunk.previous = value;
            while (diff) {
                int bit = __builtin_ctz(diff);
                diff &= diff - 1;
                size_t index = chunk.first_bit + bit;
                now.toggles[index]++;
                bool high = (value >> bit) & 1u;
                if (high)
                    high_since[index] = time_ps;
                else
                    now.high_ps[index] += time_ps - high_since[index];
                if (changes) changes->emplace_back(index, high);
            }
        }
    }

    // Counts as of a time at or after the last sample
    Counts snapshot(uint64_t time_ps) const {
        Counts counts = now;
        for (const Chunk& chunk : chunks)
            for (int bit = 0; bit < chunk.width; bit++)
                if ((chunk.previous >> bit) & 1u) {
                    size_t index = chunk.first_bit + bit;
                    counts.high_ps[index] += time_ps - high_since[index];
                }
        return counts;
    }

    size_t find(const std::string& name) const {
        for (size_t index = 0; index < names.size(); index++)
            if (names[index] == name) return index;
        fail("no net " + name + " in the netlist");
    }

    std::vector<std::string> names;

private:
    static uint32_t read(const Chunk& chunk) {
        uint32_t value;
        switch (chunk.bytes) {
        case 1: value = *static_cast<const uint8_t*>(chunk.data); break;
        case 2: value = *static_cast<const uint16_t*>(chunk.data); break;
        default: value = *static_cast<const uint32_t*>(chunk.data); break;
        }
        return value & chunk.mask;
    }

    std::vector<Chunk> chunks;
    std::vector<uint64_t> high_since;
    Counts now;
};

uint64_t ps_from_env(const char* name, uint64_t fallback) {
    const char* text = std::getenv(name);
    if (!text || !*text) return fallback;
    char* end = nullptr;
    double value = std::strtod(text, &end);
    if (*end || value < 0) fail(std::string(name) + " is not a time in ns: " + text);
    return static_cast<uint64_t>(value * 1000.0 + 0.5);
}

}  // namespace

int main(int argc, char** argv) {
    const char* out_path = std::getenv("POWER_ACTIVITY");
    if (!out_path || !*out_path) fail("POWER_ACTIVITY names no output file");
    const char* from_text = std::getenv("POWER_FROM");
    bool from_busy_fall = from_text && std::strcmp(from_text, "busy_fall") == 0;
    uint64_t from_ps = from_busy_fall ? 0 : ps_from_env("POWER_FROM", 0);
    uint64_t to_ps = ps_from_env("POWER_TO", UINT64_MAX);
    if (to_ps <= from_ps) fail("window ends before it starts");

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vuruk_tb>(context.get(), "TOP");
    if (context->timeprecision() != -12)
        fail("the bench runs at a precision of 1e" + std::to_string(context->timeprecision()) + " s, not 1 ps");

    // Nets of the chip and of each lane instance below it
    Counter counter;
    const std::string chip_scope = "TOP.uruk_tb.dut";
    int lanes = 0;
    for (const auto& entry : *context->scopeNameMap()) {
        std::string name = entry.first;
        if (name == chip_scope) {
            counter.add_scope(entry.second, "");
        } else if (name.compare(0, chip_scope.size() + 1, chip_scope + ".") == 0) {
            counter.add_scope(entry.second, name.substr(chip_scope.size() + 1) + "/");
            lanes++;
        }
    }
    if (counter.names.empty()) fail("no public net under " + chip_scope);
    size_t busy = counter.find("busy");
    std::printf("power_counter: %zu net bits, %d lane scopes\n", counter.names.size(), lanes);

    // Simulation, one sample per time slot
    Counts at_from, at_to, at_busy_fall;
    bool have_from = false, have_to = false;
    uint64_t busy_fall_ps = 0;
    uint64_t window_fall_ps = 0;
    uint64_t busy_falls = 0;
    uint64_t slots = 0;
    std::vector<std::pair<size_t, bool>> changes;
    uint64_t time_ps = 0;
    top->eval();
    counter.start();
    while (true) {
        changes.clear();
        counter.sample(time_ps, &changes);
        slots++;
        for (const auto& change : changes)
            if (change.first == busy && !change.second) {
                busy_falls++;
                busy_fall_ps = time_ps;
                if (from_busy_fall && time_ps < to_ps) {
                    at_busy_fall = counter.snapshot(time_ps);
                    window_fall_ps = time_ps;
                }
            }
        if (context->gotFinish() || !top->eventsPending()) break;
        uint64_t next_ps = top->nextTimeSlot();
        if (!have_from && !from_busy_fall && next_ps > from_ps) {
            at_from = counter.snapshot(from_ps);
            have_from = true;
        }
        if (!have_to && next_ps > to_ps) {
            at_to = counter.snapshot(to_ps);
            have_to = true;
        }
        context->time(next_ps);
        top->eval();
        time_ps = context->time();
    }
    top->final();
    uint64_t end_ps = time_ps;
    if (!have_to) {
        if (to_ps != UINT64_MAX && to_ps > end_ps) fail("the window ends after the run");
        to_ps = end_ps;
        at_to = counter.snapshot(end_ps);
    }
    if (from_busy_fall) {
        if (!window_fall_ps) fail("busy never fell before the end of the window");
        from_ps = window_fall_ps;
        at_from = at_busy_fall;
    } else if (!have_from) {
        fail("the window starts after the run");
    }

    // Activity file
    FILE* out = std::fopen(out_path, "w");
    if (!out) fail(std::string("cannot write ") + out_path);
    const char* run = std::getenv("POWER_RUN");
    std::fprintf(out, "power_activity 1\n");
    std::fprintf(out, "run %s\n", run && *run ? run : "unnamed");
    std::fprintf(out, "run_end_ps %" PRIu64 "\n", end_ps);
    std::fprintf(out, "time_slots %" PRIu64 "\n", slots);
    std::fprintf(out, "busy_falls %" PRIu64 "\n", busy_falls);
    std::fprintf(out, "last_busy_fall_ps %" PRIu64 "\n", busy_fall_ps);
    std::fprintf(out, "window_from_ps %" PRIu64 "\n", from_ps);
    std::fprintf(out, "window_to_ps %" PRIu64 "\n", to_ps);
    std::fprintf(out, "nets %zu\n", counter.names.size());
    for (size_t index = 0; index < counter.names.size(); index++)
        std::fprintf(out, "%s %" PRIu64 " %" PRIu64 "\n", counter.names[index].c_str(),
                     at_to.toggles[index] - at_from.toggles[index],
                     at_to.high_ps[index] - at_from.high_ps[index]);
    std::fprintf(out, "end\n");
    if (std::fclose(out) != 0) fail(std::string("cannot write ") + out_path);
    std::printf("power_counter: run ended at %.3f ns after %" PRIu64 " time slots, busy fell %" PRIu64
                " times, last at %.3f ns\n",
                end_ps / 1000.0, slots, busy_falls, busy_fall_ps / 1000.0);
    std::printf("power_counter: window %.3f ns to %.3f ns\n", from_ps / 1000.0, to_ps / 1000.0);
    return 0;
}
