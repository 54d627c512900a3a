// ============================================================================
// router_tb.cpp : halo router against the model's route()
// ============================================================================
#include "Vrouter_tb_top.h"
#include "verilated.h"

#include "l1t/model.hpp"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <dirent.h>
#include <exception>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

// ============================================================================
// Schedule and port layout
// ============================================================================
constexpr int kEventCycles = 36;
constexpr int kSlotBits    = 38;
constexpr int kWriteFirst  = 10;   // timer value of the first word write
constexpr int kStatusWrite = 34;
constexpr int kStatusBits  = 15;
constexpr int kCaptureCycle = 8;   // timer value of each frame-start capture
constexpr int kDropFirst   = 12;   // timer values with the aligned level dropped
constexpr int kDropLast    = 20;
constexpr int kStartUi     = 47;   // frame start of every region, period 3 UI 5
constexpr int kEventUi     = 252;

template <std::size_t N>
uint64_t get_bits(const VlWide<N> &wide, int low, int width) {
    uint64_t value = 0;
    for (int b = 0; b < width; ++b)
        value |= uint64_t((wide[(low + b) / 32] >> ((low + b) % 32)) & 1) << b;
    return value;
}

template <std::size_t N>
void put_bits(VlWide<N> &wide, int low, int width, uint64_t value) {
    for (int b = 0; b < width; ++b) {
        int bit = low + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            wide[bit / 32] |= mask;
        else
            wide[bit / 32] &= ~mask;
    }
}

void put_bits(uint64_t &word, int low, int width, uint64_t value) {
    const uint64_t mask = ((uint64_t(1) << width) - 1) << low;
    word = (word & ~mask) | ((value << low) & mask);
}

int64_t sign_extend(uint64_t value, int width) {
    uint64_t sign = uint64_t(1) << (width - 1);
    return int64_t((value ^ sign) - sign);
}

int gray(int count) { return (count ^ (count >> 1)) & 3; }

// ============================================================================
// Events
// ============================================================================
enum class Fault { None, Crc, Sync, Region, Stale, Unaligned, LateStart };

struct Event {
    l1t::EventRecord record;
    std::array<Fault, l1t::kRegions> fault{};
    std::array<int, l1t::kRegions> late_ui{};
};

// Board time of a frame start given in UI
uint64_t board_time(int ui) {
    ui = ((ui % kEventUi) + kEventUi) % kEventUi;
    return uint64_t(ui / 14) << 4 | uint64_t(ui % 14);
}

struct Bank {
    uint8_t seed_band = 92;
    uint8_t region_enable = 0x3f;
};

struct Loaded {
    int number = -1;
    int bank = 0;
    std::array<bool, l1t::kWords> seen{};
    std::array<std::array<std::array<uint64_t, l1t::kWords>, l1t::kGroups>, l1t::kRegions> slot{};
};

class Bench {
public:
    explicit Bench(uint32_t seed) : random_(seed) {}

    void add_file_events(const std::string &path) {
        for (const l1t::EventRecord &record : l1t::read_events(path)) {
            Event event;
            event.record = record;
            for (int region = 0; region < l1t::kRegions; ++region)
                if (!record.good[region])
                    event.fault[region] = pick_fault();
            events_.push_back(event);
        }
    }

    void add_random_events(int count) {
        for (int n = 0; n < count; ++n)
            events_.push_back(random_event());
    }

    int run(int reset_every);

    int passed = 0, failed = 0;

private:
    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    Fault pick_fault() {
        static const Fault kinds[] = {Fault::Crc, Fault::Sync, Fault::Region, Fault::Stale,
                                      Fault::Unaligned, Fault::LateStart};
        return kinds[random_() % 6];
    }

    uint64_t random_word(int region) {
        l1t::Candidate c;
        c.pt = 1 + random_() % 16383;
        c.eta = int16_t(int(random_() % 4096) - 2048);
        int p;
        switch (random_() % 8) {
        case 0:  p = 240 * region + random_() % 16; break;                 // left border
        case 1:  p = 240 * region + 224 + random_() % 16; break;           // right border
        case 2:  p = 240 * region + 50 + random_() % 12; break;            // halo edge at 56
        case 3:  p = 240 * region + 178 + random_() % 12; break;           // halo edge at 184
        default: p = 240 * region + random_() % 240; break;
        }
        if (random_() % 40 == 0)
            p = (random_() % 2) ? (p + 240 + random_() % 960) % 1440 : 1460 + random_() % 40;
        c.phi = int16_t(p - 720);
        c.type = random_() % 8;
        c.spare = random_() % 256;
        return l1t::pack_candidate(c);
    }

    Event random_event() {
        Event event;
        event.record.number = uint32_t(events_.size());
        for (int region = 0; region < l1t::kRegions; ++region) {
            for (uint64_t &word : event.record.words[region])
                word = (random_() % 10 < 3) ? (random_() & 0x3ffffffffull) : random_word(region);
            event.record.good[region] = random_() % 8 != 0;
            event.record.idle[region] = random_() % 20 == 0;
            if (!event.record.good[region])
                event.fault[region] = pick_fault();
        }
        return event;
    }

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------
    void tick() {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

    void check(bool condition, const std::string &what) {
        if (condition)
            ++checks_passed_;
        else {
            ++checks_failed_;
            if (checks_failed_ <= 20)
                std::printf("FAIL %s\n", what.c_str());
        }
    }

    void place_late_starts();
    void drive_writes();
    void drive_captures();
    void collect();
    void compare(const Loaded &loaded);

    std::mt19937 random_;
    std::unique_ptr<Vrouter_tb_top> top_;
    std::vector<Event> events_;
    std::array<Bank, 2> banks_{};
    uint64_t cycle_ = 0;
    int base_ = 0;               // event index of the first event after a reset
    int started_count_ = 0;      // event starts since that reset
    std::deque<int> started_;    // started, not yet loaded
    std::map<int, int> bank_of_;
    Loaded loading_;
    bool loading_valid_ = false;
    int checks_passed_ = 0, checks_failed_ = 0;
    int events_checked_ = 0;
    int slots_compared_ = 0;
    int retrain_expected_ = 0, retrain_seen_ = 0;
    uint8_t retrain_last_ = 0;
    uint8_t capture_toggle_ = 0;
    bool first_after_reset_ = false;
};

// ============================================================================
// Buffer writes, during the event period before the event starts
// ============================================================================
void Bench::drive_writes() {
    top_->word_write = 0;
    top_->status_write = 0;
    const int number = base_ + started_count_;
    if (!top_->locked || number >= int(events_.size()))
        return;

    const int timer = top_->timer;
    const Event &event = events_[number];
    const int count = started_count_;

    if (timer >= kWriteFirst && timer < kWriteFirst + l1t::kWords) {
        const int word = timer - kWriteFirst;
        top_->word_write = 0x3f;
        top_->word_address = ((count & 1) << 5) | word;
        for (int region = 0; region < l1t::kRegions; ++region) {
            uint64_t entry = event.record.words[region][word] |
                             (uint64_t(event.record.idle[region]) << 48);
            put_bits(top_->word_data, 49 * region, 49, entry);
        }
    }

    if (timer == kStatusWrite) {
        top_->status_write = 0x3f;
        top_->status_parity = count & 1;
        for (int region = 0; region < l1t::kRegions; ++region) {
            const Fault fault = event.fault[region];
            int tag = gray(count & 3);
            if (fault == Fault::Stale)
                tag = gray((count + 2) & 3);
            uint64_t value = board_time(kStartUi + event.late_ui[region]) << 6 | uint64_t(tag) << 4 |
                             uint64_t(event.record.idle[region]) << 3 |
                             uint64_t(fault != Fault::Crc) << 2 | uint64_t(fault != Fault::Sync) << 1 |
                             uint64_t(fault != Fault::Region);
            put_bits(top_->status_data, kStatusBits * region, kStatusBits, value);
        }
    }
}

// ============================================================================
// Frame starts and aligned levels
// ============================================================================
// Every region reports the same frame start once per event, a late one for
// a LateStart fault. Before the timer locks the reports come every 36
// cycles, and after an engine reset in its first cycle. An Unaligned fault
// drops the region's aligned level in the period after its event starts,
// after the status read of that period.
void Bench::drive_captures() {
    const int number = base_ + started_count_;
    const bool planned = top_->locked && number < int(events_.size());
    const int timer = top_->timer;

    const int last = number - 1;
    uint8_t aligned = 0x3f;
    if (top_->locked && started_count_ > 0 && last < int(events_.size()) &&
        timer >= kDropFirst && timer <= kDropLast)
        for (int region = 0; region < l1t::kRegions; ++region)
            if (events_[last].fault[region] == Fault::Unaligned)
                aligned &= uint8_t(~(1u << region));
    top_->region_aligned = aligned;

    // Every 50th event a receive-side reset clears the captures, which must
    // be taken as no report
    if (planned && number % 50 == 25 && timer == kCaptureCycle + 12) {
        top_->capture_time = 0;
        top_->capture_valid = 0;
        capture_toggle_ ^= 0x3f;
        top_->capture_toggle = capture_toggle_;
        return;
    }

    const bool due = top_->locked ? timer == kCaptureCycle
                                  : first_after_reset_ || cycle_ % kEventCycles == 5;
    if (!due)
        return;
    for (int region = 0; region < l1t::kRegions; ++region) {
        const int late = planned ? events_[number].late_ui[region] : 0;
        put_bits(top_->capture_time, 9 * region, 9, board_time(kStartUi + late));
    }
    capture_toggle_ ^= 0x3f;
    top_->capture_toggle = capture_toggle_;
    top_->capture_valid = 0x3f;
}

// No region has late starts in two events running, which would move the
// phase to it
void Bench::place_late_starts() {
    for (std::size_t number = 0; number < events_.size(); ++number)
        for (int region = 0; region < l1t::kRegions; ++region) {
            Event &event = events_[number];
            if (event.fault[region] != Fault::LateStart)
                continue;
            if (number > 0 && events_[number - 1].fault[region] == Fault::LateStart) {
                event.fault[region] = Fault::Crc;
                continue;
            }
            const int size = 9 + int(random_() % 12);
            event.late_ui[region] = random_() % 2 ? size : -size;
        }
}

// ============================================================================
// Loads and status
// ============================================================================
void Bench::collect() {
    if (top_->event_start) {
        const int number = base_ + started_count_;
        bank_of_[number] = top_->event_bank;
        started_.push_back(number);
        ++started_count_;
    }

    if (top_->load_valid) {
        const int index = top_->load_index;
        if (index == 0) {
            check(!started_.empty(), "loads follow an event start");
            loading_ = Loaded();
            loading_.number = started_.empty() ? -1 : started_.front();
            if (!started_.empty())
                started_.pop_front();
            loading_.bank = bank_of_[loading_.number];
            loading_valid_ = true;
        }
        loading_.seen[index] = true;
        for (int region = 0; region < l1t::kRegions; ++region)
            for (int group = 0; group < l1t::kGroups; ++group)
                loading_.slot[region][group][index] =
                    get_bits(top_->load_slot, kSlotBits * (3 * region + group), kSlotBits);
    }

    if (top_->status_valid) {
        check(top_->good_valid, "good_valid with the status record");
        if (loading_valid_ && loading_.number >= 0 && loading_.number < int(events_.size()))
            compare(loading_);
        loading_valid_ = false;
    }

    const uint8_t retrain = top_->retrain;
    retrain_seen_ += __builtin_popcount(retrain & ~retrain_last_);
    retrain_last_ = retrain;
}

void Bench::compare(const Loaded &loaded) {
    const Event &event = events_[loaded.number];
    const Bank &bank = banks_[loaded.bank];
    const std::string name = "event " + std::to_string(loaded.number);

    l1t::Settings settings;
    settings.seed_band = bank.seed_band;
    settings.region_enable = bank.region_enable;

    // A dropped aligned level makes its event and the next one unaligned.
    // The event after those is read within two or three board periods of
    // the drop, so its alignment is taken from the status record.
    auto dropped = [&](int number, int region) {
        return number >= base_ && number < int(events_.size()) &&
               events_[number].fault[region] == Fault::Unaligned;
    };
    std::array<bool, l1t::kRegions> steady{};
    for (int region = 0; region < l1t::kRegions; ++region) {
        if (dropped(loaded.number, region) || dropped(loaded.number - 1, region))
            steady[region] = false;
        else if (dropped(loaded.number - 2, region))
            steady[region] = (top_->status_aligned >> region) & 1;
        else
            steady[region] = true;
    }

    std::array<bool, l1t::kRegions> intact{}, good{};
    std::array<l1t::RegionWords, l1t::kRegions> used{};
    for (int region = 0; region < l1t::kRegions; ++region) {
        intact[region] = event.fault[region] == Fault::None && steady[region];
        good[region] = intact[region] && (bank.region_enable >> region & 1);
        if (good[region] && !event.record.idle[region])
            used[region] = event.record.words[region];
    }

    // Status record
    uint8_t bad = 0, idle = 0, aligned = 0;
    for (int region = 0; region < l1t::kRegions; ++region) {
        bad |= uint8_t(!good[region]) << region;
        idle |= uint8_t(intact[region] && event.record.idle[region]) << region;
        aligned |= uint8_t(event.fault[region] != Fault::Stale && steady[region]) << region;
    }
    std::array<bool, l1t::kRegions> out_of_region{};
    l1t::route(0, used, good, settings, &out_of_region);
    uint8_t oor = 0;
    for (int region = 0; region < l1t::kRegions; ++region)
        oor |= uint8_t(out_of_region[region]) << region;

    auto masks = [](int got, int want) {
        char text[40];
        std::snprintf(text, sizeof text, " mask %02x, expected %02x", got, want);
        return std::string(text);
    };
    check(top_->status_bad == bad, name + " bad" + masks(top_->status_bad, bad));
    check(top_->status_idle == idle, name + " idle" + masks(top_->status_idle, idle));
    check(top_->status_aligned == aligned, name + " aligned" + masks(top_->status_aligned, aligned));
    check(top_->status_out_of_region == oor, name + " out-of-region mask");
    check(top_->status_bank == loaded.bank, name + " bank");

    // Every slot of every engine and word
    for (int region = 0; region < l1t::kRegions; ++region) {
        const l1t::EngineInput model = l1t::route(region, used, good, settings);
        for (int group = 0; group < l1t::kGroups; ++group) {
            const bool source_good = (top_->region_good >> (3 * region + group)) & 1;
            for (int index = 0; index < l1t::kWords; ++index) {
                const l1t::Slot &want = model.slots[l1t::kWords * group + index];
                const uint64_t got = loaded.slot[region][group][index];
                const bool present = ((got >> 37) & 1) && source_good;
                const bool allowed = (got >> 36) & 1;
                const uint16_t pt = (got >> 22) & 0x3fff;
                const int16_t eta = int16_t(sign_extend((got >> 10) & 0xfff, 12));
                const uint16_t u = got & 0x3ff;
                bool same = loaded.seen[index] && present == want.present;
                if (same && want.present)
                    same = allowed == want.allowed && pt == want.pt && eta == want.eta && u == want.u;
                ++slots_compared_;
                if (!same) {
                    char text[200];
                    std::snprintf(text, sizeof text,
                                  "%s engine %d group %d word %d: got p%d a%d pt%u eta%d u%u, "
                                  "model p%d a%d pt%u eta%d u%u",
                                  name.c_str(), region, group, index, present, allowed, pt, eta, u,
                                  want.present, want.allowed, want.pt, want.eta, want.u);
                    check(false, text);
                } else
                    check(true, "");
            }
        }
    }
    // The first event's start is captured while the phase is still moving
    for (int region = 0; region < l1t::kRegions; ++region)
        if (event.fault[region] == Fault::LateStart && loaded.number != base_)
            ++retrain_expected_;
    ++events_checked_;
}

// ============================================================================
// Run
// ============================================================================
int Bench::run(int reset_every) {
    top_ = std::make_unique<Vrouter_tb_top>();
    top_->active_bank = 0;
    top_->seed_band = uint16_t(banks_[0].seed_band | banks_[1].seed_band << 7);
    top_->region_enable = uint16_t(banks_[0].region_enable | banks_[1].region_enable << 6);
    place_late_starts();
    top_->capture_toggle = 0;
    top_->capture_valid = 0;
    top_->region_aligned = 0x3f;
    top_->word_write = 0;
    top_->status_write = 0;
    top_->reset = 1;
    for (int n = 0; n < 4; ++n)
        tick();
    top_->reset = 0;

    const uint8_t bands[] = {0, 30, 92, 119, 120, 127};
    const uint64_t limit = uint64_t(events_.size() + 20) * kEventCycles + 400;
    int resets = 0;

    while (cycle_ < limit && base_ + started_count_ < int(events_.size()) + 3) {
        // Shadow bank rewritten and banks swapped between events
        if (top_->locked && top_->timer == 20 && random_() % 3 == 0) {
            Bank &shadow = banks_[!top_->active_bank];
            shadow.seed_band = bands[random_() % 6];
            shadow.region_enable = (random_() % 4 == 0) ? uint8_t(random_() & 0x3f) : 0x3f;
            top_->seed_band = uint16_t(banks_[0].seed_band | banks_[1].seed_band << 7);
            top_->region_enable = uint16_t(banks_[0].region_enable | banks_[1].region_enable << 6);
        } else if (top_->locked && top_->timer == 25 && random_() % 3 == 0)
            top_->active_bank = !top_->active_bank;

        drive_writes();
        drive_captures();
        first_after_reset_ = false;
        tick();
        collect();

        // Engine reset in mid-traffic, with a capture in the first cycle after
        if (reset_every > 0 && events_checked_ >= (resets + 1) * reset_every && top_->timer == 27) {
            ++resets;
            top_->reset = 1;
            tick();
            tick();
            top_->reset = 0;
            base_ += started_count_;
            started_count_ = 0;
            started_.clear();
            loading_valid_ = false;
            first_after_reset_ = true;
            std::printf("reset at cycle %llu, events resume at %d\n",
                        (unsigned long long)cycle_, base_);
        }
    }

    check(events_checked_ > int(events_.size()) - 3 * (resets + 1), "events reached the status record");
    check(retrain_seen_ >= retrain_expected_ && retrain_seen_ <= retrain_expected_ + resets,
          "one retrain pulse per late start");
    std::printf("events: %d checked, %d slots compared, retrain pulses %d for %d late starts\n",
                events_checked_, slots_compared_, retrain_seen_, retrain_expected_);
    passed = checks_passed_;
    failed = checks_failed_;
    return failed == 0 ? 0 : 1;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    int random_events = 200, reset_every = 0;
    uint32_t seed = 1;
    std::vector<std::string> inputs;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        if (arg == "--random" && n + 1 < argc)
            random_events = std::atoi(argv[++n]);
        else if (arg == "--seed" && n + 1 < argc)
            seed = uint32_t(std::atoi(argv[++n]));
        else if (arg == "--reset-every" && n + 1 < argc)
            reset_every = std::atoi(argv[++n]);
        else if (arg == "--events" && n + 1 < argc)
            inputs.push_back(argv[++n]);
        else if (arg.rfind("+", 0) != 0) {
            std::fprintf(stderr, "router_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }

    Bench bench(seed);
    try {
        for (const std::string &input : inputs) {
            std::vector<std::string> files;
            if (DIR *dir = opendir(input.c_str())) {
                while (dirent *entry = readdir(dir)) {
                    const std::string name = entry->d_name;
                    const std::size_t dot = name.rfind('.');
                    const std::string ext = dot == std::string::npos ? "" : name.substr(dot);
                    if (ext == ".evt" || ext == ".events")
                        files.push_back(input + "/" + name);
                }
                closedir(dir);
            } else
                files.push_back(input);
            if (files.empty()) {
                std::fprintf(stderr, "router_tb: no events in %s\n", input.c_str());
                return 1;
            }
            std::sort(files.begin(), files.end());
            for (const std::string &file : files)
                bench.add_file_events(file);
        }
        bench.add_random_events(random_events);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "router_tb: %s\n", error.what());
        return 1;
    }

    const int status = bench.run(reset_every);
    std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
    return status;
}
