// ============================================================================
// top_tb.cpp : whole board against the bit-exact model
// ============================================================================
#include "Vtop_tb.h"
#include "verilated.h"

#include "input_lanes.hpp"
#include "link_timing.hpp"
#include "output_lanes.hpp"

#include "l1t/generator.hpp"
#include "l1t/model.hpp"

#include <algorithm>
#include <bitset>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <exception>
#include <map>
#include <regex>
#include <memory>
#include <stdexcept>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

namespace toptb {
namespace {

// ============================================================================
// Options
// ============================================================================
struct Options {
    std::vector<std::string> event_paths;
    int file_limit = 0;
    int random_events = 0;
    uint64_t seed = 1;

    std::array<int, l1t::kRegions> offsets = {1, 0, 2, 1, 2, 0};
    Time max_skew      = 2381;   // a third of a link cycle
    int drifting_lanes = 6;
    Time drift_step    = 2;
    Time drift_limit   = 100;
    Time input_phase   = 0;      // reference lane edges after the sampling grid
    double osc_ppm     = 50.0;
    Time osc_phase     = 7000;

    std::array<double, l1t::kRegions> arrival_ui{};   // added to the offsets

    int mistimed_region = -1;
    int mistimed_cycles = 0;
    int first_region = -1;
    double quiet_until_us = 0.0;
    int outage_at = -1;
    double outage_us = 0.0;
    double stop_from_us = -1.0;
    double stop_us = 0.0;
    bool restart_in_scan = false;
    bool same_phase = false;
    int phase_changes = 0;
    std::bitset<l1t::kRegions> silent;

    int crc_region = -1;
    int crc_at     = 0;
    int lost_lane  = -1;
    int lost_at    = 0;
    int lost_frames = 4;
    int reset_at   = -1;
    int move_lane  = -1;
    int move_at    = 0;
    std::bitset<l1t::kRegions> error_regions;
    int error_at     = 0;
    int error_frames = 1;
    int stuck_lane   = -1;

    std::string unlock_pll;
    double unlock_from_us   = 0.0;
    double unlock_length_us = 0.0;

    double tolerance_ui      = 0.5;
    double exact_latency_ui  = -1.0;
    double time_limit_us     = 3000.0;
    double recovery_limit_us = 2000.0;
    bool print_latency       = false;
    bool print_aligned       = false;
    double print_frames_from_us = -1.0;
    double print_frames_to_us   = -1.0;
};

[[noreturn]] void usage(const std::string &problem) {
    std::fprintf(stderr, "top_tb: %s\n", problem.c_str());
    std::exit(2);
}

std::vector<std::string> event_files(const std::string &path) {
    DIR *dir = opendir(path.c_str());
    if (!dir)
        return {path};
    std::vector<std::string> files;
    while (const dirent *entry = readdir(dir)) {
        const std::string name = entry->d_name;
        auto ends = [&](const std::string &suffix) {
            return name.size() > suffix.size() &&
                   name.compare(name.size() - suffix.size(), suffix.size(), suffix) == 0;
        };
        if (ends(".events") || ends(".evt"))
            files.push_back(path + "/" + name);
    }
    closedir(dir);
    std::sort(files.begin(), files.end());
    if (files.empty())
        usage(path + " holds no event files");
    return files;
}

std::array<int, l1t::kRegions> parse_offsets(const std::string &text) {
    std::array<int, l1t::kRegions> offsets{};
    size_t position = 0;
    for (int region = 0; region < l1t::kRegions; ++region) {
        size_t used = 0;
        offsets[region] = std::stoi(text.substr(position), &used);
        if (offsets[region] < 0 || offsets[region] > 4)
            usage("arrival offsets run from 0 to 4 link cycles");
        position += used + 1;
    }
    return offsets;
}

std::array<double, l1t::kRegions> parse_arrivals(const std::string &text) {
    std::array<double, l1t::kRegions> arrivals{};
    size_t position = 0;
    for (int region = 0; region < l1t::kRegions; ++region) {
        size_t used = 0;
        arrivals[region] = std::stod(text.substr(position), &used);
        if (arrivals[region] < 0.0 || arrivals[region] > 40.0)
            usage("added arrivals run from 0 to 40 UI");
        position += used + 1;
    }
    return arrivals;
}

std::vector<int> split_numbers(const std::string &text, char separator) {
    std::vector<int> numbers;
    for (size_t position = 0; position < text.size();) {
        const size_t next = text.find(separator, position);
        numbers.push_back(std::stoi(text.substr(position, next - position)));
        position = next == std::string::npos ? text.size() : next + 1;
    }
    return numbers;
}

// The two numbers of an option written FIRST:SECOND
std::pair<double, double> split_pair(const std::string &value, const std::string &form) {
    const size_t colon = value.find(':');
    if (colon == std::string::npos)
        usage(form);
    return {std::stod(value.substr(0, colon)), std::stod(value.substr(colon + 1))};
}

// Picosecond bounds of --stop, for the lanes and the checks alike
std::pair<Time, Time> stop_window(const Options &options) {
    const Time from = Time(std::llround(options.stop_from_us * 1e6));
    return {from, from + Time(std::llround(options.stop_us * 1e6))};
}

Options parse_options(int argc, char **argv) {
    Options options;
    bool quiet_every_region = false;
    for (int i = 1; i < argc; ++i) {
        const std::string name = argv[i];
        // The lock window of the PLL model is also a cause of retraining
        if (name.rfind("+ehxplll_unlock=", 0) == 0) {
            const std::string value = name.substr(16);
            const size_t first = value.find(':');
            const size_t second = value.find(':', first + 1);
            if (first == std::string::npos || second == std::string::npos)
                usage("+ehxplll_unlock takes NAME:FROM:LENGTH");
            options.unlock_pll = value.substr(0, first);
            options.unlock_from_us = std::stod(value.substr(first + 1, second - first - 1));
            options.unlock_length_us = std::stod(value.substr(second + 1));
            continue;
        }
        if (name.rfind("+", 0) == 0)
            continue;
        if (name == "--print-latency") {
            options.print_latency = true;
            continue;
        }
        if (name == "--print-aligned") {
            options.print_aligned = true;
            continue;
        }
        if (name == "--restart-in-scan") {
            options.restart_in_scan = true;
            continue;
        }
        if (name == "--same-phase") {
            options.same_phase = true;
            continue;
        }
        if (i + 1 >= argc)
            usage(name + " needs a value");
        const std::string value = argv[++i];
        try {
            if (name == "--events") {
                for (const std::string &file : event_files(value))
                    options.event_paths.push_back(file);
            }
            else if (name == "--file-limit")        options.file_limit = std::stoi(value);
            else if (name == "--random")            options.random_events = std::stoi(value);
            else if (name == "--seed")              options.seed = std::stoull(value);
            else if (name == "--offsets")           options.offsets = parse_offsets(value);
            else if (name == "--arrival-ui")        options.arrival_ui = parse_arrivals(value);
            else if (name == "--lane-move") {
                const std::vector<int> numbers = split_numbers(value, ':');
                if (numbers.size() != 2)
                    usage("--lane-move takes LANE:PERIOD");
                options.move_lane = numbers[0];
                options.move_at = numbers[1];
            }
            else if (name == "--link-error") {
                const size_t first = value.find(':');
                const size_t second = value.find(':', first + 1);
                if (first == std::string::npos)
                    usage("--link-error takes R,S,...:PERIOD[:COUNT]");
                for (int region : split_numbers(value.substr(0, first), ',')) {
                    if (region < 0 || region >= l1t::kRegions)
                        usage("--link-error names regions from 0 to 5");
                    options.error_regions.set(size_t(region));
                }
                options.error_at = std::stoi(value.substr(first + 1, second - first - 1));
                if (second != std::string::npos)
                    options.error_frames = std::stoi(value.substr(second + 1));
            }
            else if (name == "--stuck-lane")        options.stuck_lane = std::stoi(value);
            else if (name == "--print-frames")
                std::tie(options.print_frames_from_us, options.print_frames_to_us) =
                    split_pair(value, "--print-frames takes FROM:TO in us");
            else if (name == "--max-skew-ps")       options.max_skew = std::stoll(value);
            else if (name == "--drifting-lanes")    options.drifting_lanes = std::stoi(value);
            else if (name == "--drift-step-ps")     options.drift_step = std::stoll(value);
            else if (name == "--drift-limit-ps")    options.drift_limit = std::stoll(value);
            else if (name == "--input-phase-ps")    options.input_phase = std::stoll(value);
            else if (name == "--osc-ppm")           options.osc_ppm = std::stod(value);
            else if (name == "--osc-phase-ps")      options.osc_phase = std::stoll(value);
            else if (name == "--crc-error") {
                options.crc_region = std::stoi(value.substr(0, value.find(':')));
                options.crc_at = std::stoi(value.substr(value.find(':') + 1));
            }
            else if (name == "--lost-lane") {
                const size_t first = value.find(':');
                const size_t second = value.find(':', first + 1);
                options.lost_lane = std::stoi(value.substr(0, first));
                options.lost_at = std::stoi(value.substr(first + 1, second - first - 1));
                options.lost_frames = std::stoi(value.substr(second + 1));
            }
            else if (name == "--board-reset")       options.reset_at = std::stoi(value);
            else if (name == "--mistimed") {
                options.mistimed_region = std::stoi(value.substr(0, value.find(':')));
                options.mistimed_cycles = std::stoi(value.substr(value.find(':') + 1));
            }
            else if (name == "--first-region") {
                options.first_region = std::stoi(value.substr(0, value.find(':')));
                options.quiet_until_us = std::stod(value.substr(value.find(':') + 1));
            }
            else if (name == "--quiet-until") {
                options.quiet_until_us = std::stod(value);
                quiet_every_region = true;
            }
            else if (name == "--outage") {
                const auto [period, length] = split_pair(value, "--outage takes PERIOD:LENGTH in us");
                options.outage_at = int(period);
                options.outage_us = length;
            }
            else if (name == "--stop") {
                std::tie(options.stop_from_us, options.stop_us) =
                    split_pair(value, "--stop takes FROM:LENGTH in us");
                if (options.stop_from_us < 0.0)
                    usage("a stop starts at a positive time");
            }
            else if (name == "--phase-changes")     options.phase_changes = std::stoi(value);
            else if (name == "--silent") {
                for (size_t position = 0; position < value.size();) {
                    const size_t comma = value.find(',', position);
                    const int region = std::stoi(value.substr(position, comma - position));
                    if (region < 0 || region >= l1t::kRegions)
                        usage("--silent names regions from 0 to 5");
                    options.silent.set(size_t(region));
                    position = comma == std::string::npos ? value.size() : comma + 1;
                }
            }
            else if (name == "--tolerance-ui")      options.tolerance_ui = std::stod(value);
            else if (name == "--exact-latency-ui")  options.exact_latency_ui = std::stod(value);
            else if (name == "--time-limit-us")     options.time_limit_us = std::stod(value);
            else if (name == "--recovery-limit-us") options.recovery_limit_us = std::stod(value);
            else usage("unknown option " + name);
        } catch (const std::logic_error &) {
            usage("bad value '" + value + "' for " + name);
        }
    }
    if (options.crc_region >= l1t::kRegions || options.lost_lane >= kInputLanes ||
        options.move_lane >= kInputLanes || options.stuck_lane >= kInputLanes)
        usage("error injection names a region or lane that does not exist");
    if (options.mistimed_region >= l1t::kRegions || options.first_region >= l1t::kRegions)
        usage("--mistimed and --first-region name a region from 0 to 5");
    if (options.mistimed_region >= 0 && (options.mistimed_cycles < 4 || options.mistimed_cycles > 20))
        usage("a mistimed region lies 4 to 20 link cycles outside the others");
    if (options.first_region >= 0 && quiet_every_region)
        usage("--quiet-until holds every region and cannot be given with --first-region");
    if (options.outage_at >= 0 && options.outage_us <= 0.0)
        usage("an outage lasts a positive time");
    if (options.stop_from_us >= 0.0 && options.stop_us <= 0.0)
        usage("a stop lasts a positive time");
    if (options.max_skew < 0 || options.max_skew > 2381)
        usage("lane skew is limited to a third of a link cycle (2,381 ps)");
    if (options.input_phase < 0 || options.input_phase >= ui_time(1))
        usage("the reference lane phase lies inside one UI (0 to 1,785 ps)");
    return options;
}

// ============================================================================
// Event list
// ============================================================================
struct Event {
    l1t::EventRecord record;
    std::string source;
};

std::vector<Event> load_events(const Options &options) {
    std::vector<Event> events;
    for (const std::string &path : options.event_paths) {
        const std::vector<l1t::EventRecord> records = l1t::read_events(path);
        if (records.empty())
            throw std::runtime_error(path + " holds no events");
        const size_t count = options.file_limit > 0
            ? std::min(records.size(), size_t(options.file_limit)) : records.size();
        const std::string name = path.substr(path.find_last_of('/') + 1);
        for (size_t i = 0; i < count; ++i)
            events.push_back({records[i], name + " event " + std::to_string(records[i].number)});
    }
    l1t::EventGenerator generator(options.seed, l1t::EventMix::link_states);
    for (int i = 0; i < options.random_events; ++i)
        events.push_back({generator.next(), "random " + std::to_string(i)});
    return events;
}

// A region marked bad in an event file is sent intact here, because a
// region made bad on the wire retrains for hundreds of event periods. Bad
// regions are made on purpose by the CRC and lost-lane injections instead.
void encode_frames(const l1t::EventRecord *record, int64_t slot, SlotPlan &plan) {
    for (int region = 0; region < l1t::kRegions; ++region) {
        l1t::InputHeader header;
        header.region = uint8_t(region);
        header.event_number = uint8_t(slot);
        l1t::RegionWords words{};
        if (record && !record->idle[region]) {
            words = record->words[region];
            header.count = l1t::candidate_count(words);
        } else {
            if (record)
                words = record->words[region];
            header.idle = true;
        }
        plan.frames[region] = l1t::encode_input_frame(header, words);
    }
}

// ============================================================================
// Board scenario
// ============================================================================
// Plans are made one event period at a time, just before the period starts
// on the wire, and are checked when the output frame of that period arrives
// 840 UI later. The region flags of the status word are taken from the frame
// and held to the conditions that allow them, and the model is run with them.
class Scenario {
public:
    Scenario(const Options &options, std::vector<Event> events, Time input_start,
             const std::array<Time, l1t::kRegions> &region_starts,
             const std::bitset<l1t::kRegions> &outside)
        : options_(options), events_(std::move(events)), filler_(options.seed + 1, l1t::EventMix::link_states),
          input_start_(input_start), region_starts_(region_starts), outside_(outside) {
        for (int region = 0; region < l1t::kRegions; ++region)
            if (absent(region))
                watch_[region].recovered = true;
        resets_.push_back({0, 0});
        if (!options_.unlock_pll.empty()) {
            unlock_from_ = Time(options_.unlock_from_us * 1e6);
            unlock_until_ = unlock_from_ + Time(options_.unlock_length_us * 1e6);
        }
        if (options_.stop_from_us >= 0.0) {
            std::tie(stop_from_, stop_until_) = stop_window(options_);
            for (int region = 0; region < l1t::kRegions; ++region)
                if (!dead(region))
                    restarts_.push_back({stop_until_, region, "stop"});
        }
    }

    // Silent regions and regions with a stuck lane never align
    bool dead(int region) const {
        return options_.silent[size_t(region)] ||
               (options_.stuck_lane >= 0 && options_.stuck_lane / kRegionLanes == region);
    }

    // Neither they nor regions outside the majority's window have to recover
    bool absent(int region) const { return dead(region) || outside_[size_t(region)]; }

    // ------------------------------------------------------------------------
    // Input side
    // ------------------------------------------------------------------------
    const SlotPlan &plan(int64_t slot) {
        auto found = plans_.find(slot);
        if (found != plans_.end())
            return found->second;
        if (slot != next_plan_)
            throw std::logic_error("event periods must be planned in order");
        ++next_plan_;

        SlotPlan &plan = plans_[slot];
        plan.number = slot;
        const l1t::EventRecord *record = nullptr;
        const int64_t step = slot - first_running_;

        if (phase_ == Phase::running) {
            const bool settled = all_recovered() && observed_ > unsettled_until_;
            if (settled && next_event_ < int(events_.size())) {
                plan.event = next_event_++;
                record = &events_[plan.event].record;
            } else if (!settled || !finished_injections(step) || before_stop_end(slot)) {
                filler_events_.push_back(filler_.next());
                plan.random = true;
                plan.event = -int(filler_events_.size()) - 1;
                record = &filler_events_.back();
            } else {
                phase_ = Phase::draining;
                last_event_slot_ = slot - 1;
            }
        }
        encode_frames(record, slot, plan);
        if (phase_ == Phase::running)
            inject(step, slot, plan);
        for (int region = 0; region < l1t::kRegions; ++region)
            if (!dead(region) && cut_by_stop(region, slot))
                mark_fault(slot, plan, region, Fault::lost_lane);
        if (move_slot_ >= 0 && slot >= move_slot_)
            plan.late.set(size_t(options_.move_lane));

        // Regions other than the first (every region with --quiet-until) send
        // nothing until the quiet time ends, and silent regions and the stuck
        // lane never send
        const bool quiet = options_.quiet_until_us > 0.0 &&
                           input_start_ + slot * kFramePs < Time(options_.quiet_until_us * 1e6);
        for (int lane = 0; lane < kInputLanes; ++lane) {
            const int region = lane / kRegionLanes;
            if (options_.silent[size_t(region)] || (quiet && region != options_.first_region) ||
                lane == options_.stuck_lane)
                plan.stuck[lane] = true;
        }
        if (quiet_ && !quiet)
            for (int region = 0; region < l1t::kRegions; ++region)
                if (region != options_.first_region && !dead(region))
                    restarts_.push_back({lane0_start(region, slot), region, "quiet time"});
        quiet_ = quiet;
        return plan;
    }

    // Board reset pulses requested by the plan
    bool reset_due(Time now, bool &level) {
        if (reset_assert_ >= 0 && now >= reset_assert_) {
            reset_assert_ = -1;
            reset_time_ = now;
            resumed_ = false;
            first_aligned_ = -1;
            late_start_failed_ = false;
            grid_valid_ = false;
            phase_moves_ = 0;
            last_data_slot_ = -1;
            idle_since_data_ = 0;
            level = false;
            resets_.push_back({now, INT64_MAX});
            return true;
        }
        if (reset_release_ >= 0 && now >= reset_release_) {
            reset_release_ = -1;
            release_time_ = now;
            resets_.back().second = now;
            level = true;
            return true;
        }
        return false;
    }

    Time next_reset_event() const {
        Time next = INT64_MAX;
        if (reset_assert_ >= 0) next = std::min(next, reset_assert_);
        if (reset_release_ >= 0) next = std::min(next, reset_release_);
        return next;
    }

    void start(Time release) {
        release_time_ = release;
        resets_.front().second = release;
    }

    // ------------------------------------------------------------------------
    // Internal taps
    // ------------------------------------------------------------------------
    // Every change of a receiver's aligned output is kept for the checks of
    // the aligned bits, and a recovered region that loses it needs a cause
    void on_aligned(Time now, unsigned value) {
        for (int region = 0; region < l1t::kRegions; ++region) {
            const bool level = value >> region & 1;
            auto &history = aligned_history_[region];
            if (history.empty() ? !level : history.back().second == level)
                continue;
            history.push_back({now, level});
            if (level && now > release_time_)
                aligned_taps_[region].push_back(delay_[region].tap);
            if (options_.print_aligned)
                std::printf("aligned: region %d %s at %.3f us\n", region, level ? "rose" : "fell", to_us(now));
            if (level && first_aligned_ < 0 && !resumed_ && now > release_time_) {
                first_aligned_ = now;
                first_aligned_region_ = region;
            }
            if (level || dead(region))
                continue;
            RegionWatch &watch = watch_[region];
            if (watch.recovered && !absent(region)) {
                watch = RegionWatch{};
                watch.needs_retrain = true;
                watch.seen_unaligned = true;
                watch.disturbed_at = now;
                watch.cause = "alignment loss";
                losses_.push_back({region, now});
            }
        }
    }

    // Lane 0 is in its delay scan while its delay line is loaded and stepped
    // up, with no step down since the last load. A load held on, as in
    // reset, is no scan.
    void on_delay_tap(Time now, unsigned loadn, uint64_t taps) {
        if (loadn != delay_loadn_ || taps != delay_taps_) {
            for (int region = 0; region < l1t::kRegions; ++region) {
                DelayWatch &delay = delay_[region];
                const int tap = int(taps >> (7 * region) & 0x7f);
                const bool loading = !(loadn >> region & 1);
                if (!loading && !(delay_loadn_ >> region & 1)) {
                    delay.active = now;
                    delay.down = false;
                } else if (!loading && tap != delay.tap) {
                    delay.active = now;
                    delay.down |= tap < delay.tap;
                }
                delay.tap = tap;
            }
            delay_loadn_ = loadn;
            delay_taps_ = taps;
        }
        // The end of a stop finds lane 0 loaded whatever the stop cut, so
        // its start is checked as well
        if (stop_until_ > 0 && now >= stop_from_ && stop_taps_.empty())
            for (int region = 0; region < l1t::kRegions; ++region) {
                stop_taps_.push_back(delay_[region].tap);
                if (options_.restart_in_scan && !dead(region) && !scanning(region, now))
                    fail(now, "stop: lane 0 of region " + std::to_string(region) +
                                  " not in its delay scan when the stop began");
            }

        for (size_t i = 0; i < restarts_.size();) {
            const Restart &restart = restarts_[i];
            if (restart.when > now) {
                ++i;
                continue;
            }
            const bool in_scan = scanning(restart.region, now);
            char line[200];
            std::snprintf(line, sizeof line, "restart: region %d sends again at %.3f us after its %s, lane 0 %s at tap %d",
                          restart.region, to_us(restart.when), restart.cause,
                          in_scan ? "in its delay scan" : "not in its delay scan", delay_[restart.region].tap);
            recoveries_.push_back(line);
            if (!in_scan && options_.restart_in_scan)
                fail(now, line);
            restarts_.erase(restarts_.begin() + long(i));
        }
    }

    void on_phase_tap(Time now, bool awaiting, int region, bool left_lock) {
        // The window counts only once the awaited region of the left side
        // has aligned since the reset, and so has reported
        if (awaiting && region < 3 && !left_lock && !measure_hit_ &&
            aligned_somewhere(region, release_time_ + 1, now)) {
            measure_hit_ = true;
            char line[160];
            std::snprintf(line, sizeof line,
                          "side reset: left PLL unlocked at %.3f us while the frame start of region %d was awaited",
                          to_us(now), region);
            recoveries_.push_back(line);
        }
        if (awaiting && !awaiting_)
            awaited_from_ = now;
        if (!awaiting && awaiting_) {
            char line[120];
            std::snprintf(line, sizeof line, "phase measure: region %d awaited from %.3f to %.3f us",
                          awaited_region_, to_us(awaited_from_), to_us(now));
            recoveries_.push_back(line);
        }
        awaiting_ = awaiting;
        awaited_region_ = region;
    }

    // ------------------------------------------------------------------------
    // Output side
    // ------------------------------------------------------------------------
    void on_frame(const OutputLanes::Frame &frame) {
        const l1t::DecodedOutput decoded = l1t::decode_output_frame(frame.bits);
        if (frame.group == 1) {
            reserved_frame(frame, decoded);
            return;
        }
        jet_frames_[frame.start_ui] = {decoded.event_number, frame.start};
        match_reserved(frame.start_ui);
        if (printed_frame(frame.start))
            std::printf("frame at %.3f us (UI %lld): header %s, event %u, %s, sync %s, CRC %s, CRC word %s\n",
                        to_us(frame.start), (long long)frame.start_ui,
                        hex_word(frame_field(frame.bits, 32, 16), 4).c_str(), unsigned(decoded.event_number),
                        decoded.idle ? "idle" : "data", decoded.sync_ok ? "ok" : "bad",
                        decoded.crc_ok ? "ok" : "bad", hex_word(frame_field(frame.bits, 960, 48), 12).c_str());

        if (!decoded.sync_ok || !decoded.crc_ok) {
            if (cut_by_reset(frame.start))
                ++excused_faults_;
            else {
                fail(frame.start, std::string("jet frame with ") + (decoded.sync_ok ? "bad CRC" : "bad sync") +
                                      ", header " + hex_word(frame_field(frame.bits, 32, 16), 4) +
                                      ", CRC word " + hex_word(frame_field(frame.bits, 960, 48), 12));
                // The content of a data frame is still compared with the model
                if (decoded.sync_ok && !decoded.idle)
                    data_frame(frame, decoded);
            }
            return;
        }
        if (decoded.idle) {
            check_idle_frame(frame, decoded);
            return;
        }
        data_frame(frame, decoded);
    }

    void on_fault(Time now, const std::string &what) {
        if (cut_by_reset(now - kFramePs))
            ++excused_faults_;
        else
            fail(now, what);
    }

    void on_assertion(Time now, int count) {
        fail(now, "the RTL reported " + std::to_string(count) + " error" + (count > 1 ? "s" : "") +
                      " (message above)");
    }

    // Periods whose frame is overdue are resolved as missing
    void sweep(Time now) {
        while (observed_ < next_plan_ && expected_output(observed_) + 2 * kFramePs < now) {
            resolve_missing(observed_);
            ++observed_;
        }
        check_losses(now, false);

        // Specification 4.2 takes the phase at most 16 periods after the
        // first report, and a region reports as it aligns
        if (!resumed_ && first_aligned_ >= 0 && !late_start_failed_ &&
            now > first_aligned_ + kStartPeriods * kFramePs + ui_time(kLatencyUi)) {
            late_start_failed_ = true;
            fail(now, "no data frame " + std::to_string(kStartPeriods) + " event periods after region " +
                          std::to_string(first_aligned_region_) + " aligned at " + fixed(to_us(first_aligned_)) + " us");
        }
        if (now - last_report_ >= 100000000) {
            last_report_ = now;
            std::printf("at %.0f us: %s, %d events checked, %d failed\n", to_us(now),
                        phase_name(), event_passes_ + event_failures_, failures_);
            std::fflush(stdout);
        }
    }

    bool done() const {
        return phase_ == Phase::draining && observed_ > last_event_slot_;
    }

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    int finish(Time now) {
        if (!done())
            fail(now, std::string("simulation time limit reached while ") + phase_name());
        for (int region = 0; region < l1t::kRegions; ++region)
            if (!watch_[region].recovered)
                fail(now, "region " + std::to_string(region) + " never came back");
        if (reserved_frames_ == 0)
            fail(now, "no frame was seen on output pairs 4 to 7");
        if (next_event_ < int(events_.size()))
            fail(now, "only " + std::to_string(next_event_) + " of " +
                          std::to_string(events_.size()) + " listed events were sent");
        fail_pending();
        check_losses(now, true);
        if (!options_.unlock_pll.empty() && options_.unlock_pll == "left_pll" && !measure_hit_)
            fail(now, "the left PLL lock window missed every frame-start measurement of a left-side region");

        if (options_.outage_at >= 0 && options_.exact_latency_ui >= 0.0 && (!before_outage_ || after_count_ == 0))
            fail(now, std::string("no data frame ") + (before_outage_ ? "after" : "before") + " the outage");
        for (const Restart &restart : restarts_)
            fail(now, "region " + std::to_string(restart.region) + " was due to send again at " +
                          fixed(to_us(restart.when)) + " us, after the end of the run");

        if (trained_at_ >= 0)
            std::printf("training: every region aligned %.1f us after the reset was released\n",
                        to_us(trained_at_ - first_release_));
        std::string taps = "training: lane 0 tap at each alignment,";
        for (int region = 0; region < l1t::kRegions; ++region) {
            taps += " region " + std::to_string(region);
            const std::vector<int> &seen = aligned_taps_[region];
            if (seen.empty())
                taps += " none";
            for (size_t i = seen.size() > 4 ? seen.size() - 4 : 0; i < seen.size(); ++i)
                taps += " " + std::to_string(seen[i]);
            taps += region + 1 < l1t::kRegions ? "," : "";
        }
        std::printf("%s\n", taps.c_str());
        if (outage_until_ >= 0) {
            std::printf("outage: every lane low from %.3f to %.3f us (periods %lld to %lld)",
                        to_us(input_start_ + outage_from_ * kFramePs), to_us(input_start_ + outage_until_ * kFramePs),
                        (long long)outage_from_, (long long)outage_until_ - 1);
            if (before_outage_ && after_count_ > 0)
                std::printf(", latency %.3f UI before, %.3f to %.3f UI after", latency_before_, after_min_, after_max_);
            std::printf("\n");
        }
        if (stop_until_ > 0) {
            std::string taps;
            for (int tap : stop_taps_)
                taps += " " + std::to_string(tap);
            std::printf("stop: every lane low from %.3f to %.3f us (%.0f ns), lane 0 taps at its start%s\n",
                        to_us(stop_from_), to_us(stop_until_), double(stop_until_ - stop_from_) * 1e-3,
                        taps.empty() ? " not reached" : taps.c_str());
        }
        for (const std::string &line : recoveries_)
            std::printf("%s\n", line.c_str());
        if (latency_count_ > 0)
            std::printf("latency: %.3f to %.3f UI over %d data frames (%.3f to %.3f ns)\n",
                        latency_min_, latency_max_, latency_count_,
                        latency_min_ * 12.5 / 7.0, latency_max_ * 12.5 / 7.0);
        std::printf("frames: %d data (%d idle-input periods), %d idle, %d reserved, "
                    "%d periods without output after a reset, %d faults while the output was down\n",
                    data_frames_, idle_periods_, idle_frames_, reserved_frames_, excused_missing_,
                    excused_faults_);
        std::printf("events: %d from lists, %zu random fillers\n", next_event_, filler_events_.size());
        std::vector<std::pair<int, std::string>> kinds;
        for (const auto &kind : kinds_)
            kinds.push_back({kind.second, kind.first});
        std::sort(kinds.rbegin(), kinds.rend());
        for (size_t i = 0; i < kinds.size() && i < 24; ++i)
            std::printf("FAIL kind: %d x %s\n", kinds[i].first, kinds[i].second.c_str());
        if (event_passes_ + event_failures_ == 0) {
            ++failures_;
            std::printf("FAIL no event was checked\n");
        }
        std::printf("%d passed, %d failed\n", event_passes_, failures_);
        return failures_ == 0 ? 0 : 1;
    }

private:
    enum class Phase { training, running, draining };

    struct RegionWatch {
        bool recovered = false;
        bool needs_retrain = false;
        bool seen_unaligned = false;
        int good_run = 0;
        Time good_since = 0;
        Time disturbed_at = 0;
        std::string cause = "start-up";
    };

    static constexpr int kGoodRun = 8;
    static constexpr int kStartPeriods = 40;

    // A scanning lane loads or steps its delay at least once per tap, and a
    // tap takes at most two search windows and four frames
    static constexpr Time kScanActivity = 5000000;

    struct DelayWatch {
        Time active = -1;
        bool down = false;
        int tap = 0;
    };

    struct Restart {
        Time when;
        int region;
        const char *cause;
    };

    // Window edges in UI around the phase: good inside, bad outside
    static constexpr double kWindowInside  = 8.5;
    static constexpr double kWindowOutside = 11.5;

    const char *phase_name() const {
        switch (phase_) {
        case Phase::training: return "training";
        case Phase::running:  return "running";
        default:              return "draining";
        }
    }

    static uint64_t frame_field(const l1t::OutputFrame &bits, int first, int width) {
        uint64_t value = 0;
        for (int b = 0; b < width; ++b)
            value = value << 1 | uint64_t(bits[size_t(first + b)]);
        return value;
    }

    bool printed_frame(Time start) const {
        return options_.print_frames_to_us >= 0 && to_us(start) >= options_.print_frames_from_us &&
               to_us(start) <= options_.print_frames_to_us;
    }

    static std::string hex_word(uint64_t value, int digits) {
        char text[24];
        std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
        return text;
    }

    // ------------------------------------------------------------------------
    // Injections
    // ------------------------------------------------------------------------
    bool finished_injections(int64_t step) const {
        const int64_t last = std::max({int64_t(options_.crc_region >= 0 ? options_.crc_at : -1),
                                       int64_t(options_.lost_lane >= 0 ? options_.lost_at + options_.lost_frames : -1),
                                       int64_t(options_.move_lane >= 0 ? options_.move_at : -1),
                                       int64_t(options_.error_regions.any() ? options_.error_at + options_.error_frames : -1),
                                       int64_t(options_.outage_at >= 0 ? options_.outage_at + outage_periods() : -1),
                                       int64_t(options_.reset_at)});
        return step > last;
    }

    int64_t outage_periods() const {
        return (Time(options_.outage_us * 1e6) + kFramePs - 1) / kFramePs;
    }

    // A frame counts as cut when any lane of its region, at its largest skew
    // and drift or a UI off lane 0, could send a bit inside the stop
    bool cut_by_stop(int region, int64_t slot) const {
        const Time spread = options_.max_skew + options_.drift_limit + ui_time(1);
        const Time start = lane0_start(region, slot);
        return stop_until_ > 0 && start - spread < stop_until_ && start + kFramePs + spread > stop_from_;
    }

    bool before_stop_end(int64_t slot) const {
        return stop_until_ > 0 && input_start_ + slot * kFramePs <= stop_until_;
    }

    void mark_fault(int64_t slot, SlotPlan &plan, int region, Fault fault) {
        plan.fault[region] = fault;
        fault_times_[region].push_back(input_start_ + slot * kFramePs);
        unsettled_until_ = std::max(unsettled_until_, slot);
    }

    void inject(int64_t step, int64_t slot, SlotPlan &plan) {
        // One candidate bit flipped, so only the CRC can tell
        if (options_.crc_region >= 0 && step == options_.crc_at) {
            plan.frames[options_.crc_region].flip(100);
            mark_fault(slot, plan, options_.crc_region, Fault::crc_error);
        }
        if (options_.error_regions.any() && step >= options_.error_at &&
            step < options_.error_at + options_.error_frames)
            for (int region = 0; region < l1t::kRegions; ++region)
                if (options_.error_regions[size_t(region)]) {
                    plan.frames[region].flip(100);
                    mark_fault(slot, plan, region, Fault::crc_error);
                }
        if (options_.lost_lane >= 0 && step >= options_.lost_at &&
            step < options_.lost_at + options_.lost_frames) {
            plan.stuck[options_.lost_lane] = true;
            mark_fault(slot, plan, options_.lost_lane / kRegionLanes, Fault::lost_lane);
        }
        if (options_.move_lane >= 0 && step == options_.move_at) {
            move_slot_ = slot;
            mark_fault(slot, plan, options_.move_lane / kRegionLanes, Fault::lane_move);
        }
        // Every lane held low, so every region loses its lanes and retrains
        if (options_.outage_at >= 0 && step == options_.outage_at) {
            outage_from_ = slot;
            outage_until_ = slot + outage_periods();
        }
        if (slot >= outage_from_ && slot < outage_until_) {
            plan.stuck.set();
            for (int region = 0; region < l1t::kRegions; ++region)
                if (!dead(region))
                    mark_fault(slot, plan, region, Fault::lost_lane);
        }
        if (slot == outage_until_)
            for (int region = 0; region < l1t::kRegions; ++region)
                if (!dead(region))
                    restarts_.push_back({lane0_start(region, slot), region, "outage"});
        if (step == options_.reset_at) {
            reset_assert_ = input_start_ + slot * kFramePs + kFramePs / 3;
            reset_release_ = reset_assert_ + 1000000;
            unsettled_until_ = std::max(unsettled_until_, slot + 8);
        }
    }

    bool all_recovered() const {
        for (const RegionWatch &watch : watch_)
            if (!watch.recovered)
                return false;
        return true;
    }

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    // Lane 0 of a region, as sent, or before a move of that lane
    Time lane0_start(int region, int64_t slot, bool before_move = false) const {
        Time start = region_starts_[size_t(region)] + slot * kFramePs;
        if (!before_move && move_slot_ >= 0 && slot >= move_slot_ && options_.move_lane == kRegionLanes * region)
            start += ui_time(1);
        return start;
    }

    // Until the first data frame shows the phase, the earliest region that
    // can recover stands in for it
    Time expected_output(int64_t slot) const {
        Time offset = grid_;
        if (!grid_valid_) {
            offset = INT64_MAX;
            for (int region = 0; region < l1t::kRegions; ++region)
                if (!absent(region))
                    offset = std::min(offset, region_starts_[size_t(region)] - input_start_);
            if (offset == INT64_MAX)
                offset = 0;
        }
        return input_start_ + slot * kFramePs + offset + ui_time(kLatencyUi);
    }

    // A reset and the first frames after it: no data frame is due
    bool excused(Time start) const {
        return start + kFramePs >= reset_time_ && (!resumed_ || start < resume_time_);
    }

    // A frame that a board reset cut short. The end of a reset still
    // asserted is INT64_MAX, so no margin is added to it.
    bool cut_by_reset(Time start) const {
        for (const auto &reset : resets_)
            if (start + kFramePs > reset.first && start - kFramePs < reset.second)
                return true;
        return false;
    }

    // ------------------------------------------------------------------------
    // Receiver state
    // ------------------------------------------------------------------------
    bool aligned_at(int region, Time time) const {
        bool level = false;
        for (const auto &change : aligned_history_[region]) {
            if (change.first > time)
                break;
            level = change.second;
        }
        return level;
    }

    bool scanning(int region, Time now) const {
        const DelayWatch &delay = delay_[region];
        return !aligned_at(region, now) && !delay.down && delay.active >= 0 && now - delay.active <= kScanActivity;
    }

    bool aligned_throughout(int region, Time from, Time to) const {
        if (!aligned_at(region, from))
            return false;
        for (const auto &change : aligned_history_[region])
            if (change.first > from && change.first <= to && !change.second)
                return false;
        return true;
    }

    bool aligned_somewhere(int region, Time from, Time to) const {
        if (aligned_at(region, from))
            return true;
        for (const auto &change : aligned_history_[region])
            if (change.first > from && change.first <= to && change.second)
                return true;
        return false;
    }

    // Distance in UI of a region's lane 0 from the phase
    double distance_ui(int region, int64_t slot, Time offset) const {
        return to_ui(lane0_start(region, slot) - (input_start_ + slot * kFramePs + offset));
    }

    // A recovered region that lost its alignment needs a cause: a fault sent
    // to it, a reset of the board or of its side, or a phase (the one in use
    // or the next) whose window it lies outside
    void check_losses(Time now, bool final) {
        for (size_t i = 0; i < losses_.size();) {
            const int region = losses_[i].first;
            const Time when = losses_[i].second;
            if (!final && now < when + 12 * kFramePs + ui_time(kLatencyUi)) {
                ++i;
                continue;
            }
            bool cause = false;
            for (const auto &reset : resets_)
                cause |= when >= reset.first && when - 50000000 <= reset.second;
            for (Time sent : fault_times_[region])
                cause |= when >= sent && when <= sent + 4 * kFramePs;
            if (unlock_until_ > 0 && region < 3)
                cause |= when >= unlock_from_ && when <= unlock_until_ + 20000000;
            for (size_t g = 0; g < grids_.size(); ++g) {
                const bool in_use = grids_[g].first <= when &&
                                    (g + 1 == grids_.size() || grids_[g + 1].first > when);
                const bool next = grids_[g].first > when && grids_[g].first <= when + 10 * kFramePs;
                if (in_use || next) {
                    const int64_t slot = (when - input_start_) / kFramePs;
                    cause |= std::fabs(distance_ui(region, slot, grids_[g].second)) > kWindowInside;
                }
            }
            if (!cause)
                fail(when, "region " + std::to_string(region) + " lost its alignment without a cause");
            losses_.erase(losses_.begin() + long(i));
        }
    }

    // ------------------------------------------------------------------------
    // Reserved pairs
    // ------------------------------------------------------------------------
    void reserved_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        ++reserved_frames_;
        if (frame.bits != l1t::encode_idle_output_frame(decoded.event_number, false)) {
            if (cut_by_reset(frame.start))
                ++excused_faults_;
            else
                fail(frame.start, "output pairs 4 to 7 did not send an idle frame with correct CRC");
            return;
        }
        reserved_[frame.start_ui] = {decoded.event_number, frame.start};
        match_reserved(frame.start_ui);
    }

    void match_reserved(int64_t start_ui) {
        auto reserved = reserved_.find(start_ui);
        auto jets = jet_frames_.find(start_ui);
        if (reserved != reserved_.end() && jets != jet_frames_.end()) {
            if (reserved->second.number != jets->second.number)
                fail(jets->second.start, "reserved pairs carry event number " +
                                             std::to_string(reserved->second.number) + " beside jet frame " +
                                             std::to_string(jets->second.number));
            reserved_.erase(reserved);
        }

        // A reserved frame unmatched for eight frames has no jet frame beside it
        while (!jet_frames_.empty() && jet_frames_.begin()->first < start_ui - 8 * kFrameUi)
            jet_frames_.erase(jet_frames_.begin());
        while (!reserved_.empty() && reserved_.begin()->first < start_ui - 8 * kFrameUi) {
            if (resumed_)
                fail(reserved_.begin()->second.start, "reserved frame without a jet frame beside it");
            reserved_.erase(reserved_.begin());
        }
    }

    // ------------------------------------------------------------------------
    // Jet frames
    // ------------------------------------------------------------------------
    // Idle frames are allowed after a reset until the first data frame, and
    // up to two of them where the phase moves
    void check_idle_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        ++idle_frames_;
        if (frame.bits != l1t::encode_idle_output_frame(decoded.event_number, false)) {
            fail(frame.start, "idle jet frame differs from the model's idle frame");
            return;
        }
        if (excused(frame.start))
            return;
        if (++idle_since_data_ > 2)
            fail(frame.start, "idle jet frame " + std::to_string(idle_since_data_) + " in a row while data frames were due");
    }

    void data_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        const Time phase_time = frame.start - ui_time(kLatencyUi);
        const Time from = phase_time - input_start_ + kFramePs / 4;
        const int64_t slot = from >= 0 ? from / kFramePs : -((-from + kFramePs - 1) / kFramePs);
        const Time offset = phase_time - input_start_ - slot * kFramePs;

        // Region whose lane 0 the frame follows
        int followed = -1;
        bool before_move = false;
        double error = 1e9;
        for (int region = 0; region < l1t::kRegions; ++region) {
            if (dead(region))
                continue;
            for (bool earlier : {false, true}) {
                const double apart = std::fabs(to_ui(phase_time - lane0_start(region, slot, earlier)));
                if (apart < error) {
                    followed = region;
                    before_move = earlier;
                    error = apart;
                }
            }
        }

        const bool first = !resumed_;
        const bool change = !first && grid_valid_ && std::llabs(offset - grid_) > ui_time(1) / 2;
        if (first || change) {
            char line[160];
            std::snprintf(line, sizeof line, "phase region: %d%s from %.1f us, phase %.2f UI, pin latency %.3f UI",
                          followed, before_move ? " (before its lane 0 moved)" : "", to_us(frame.start), to_ui(offset),
                          pin_latency(lane0_start(followed, slot, before_move)));
            recoveries_.push_back(line);
            grids_.push_back({phase_time, offset});
        }

        if (slot < observed_ || plans_.find(slot) == plans_.end()) {
            if (excused(frame.start))
                ++excused_faults_;
            else
                fail(frame.start, "data frame matches no event period (period " + std::to_string(slot) + ")");
            return;
        }
        while (observed_ < slot) {
            resolve_missing(observed_);
            ++observed_;
        }
        ++observed_;

        // Breaks in the frame stream
        if (first) {
            excused_missing_ += int(pending_missing_.size());
            pending_missing_.clear();
        } else if (change) {
            phase_moved(frame.start, slot, followed, offset);
        } else {
            fail_pending();
            if (idle_since_data_ > 0)
                fail(frame.start, std::to_string(idle_since_data_) + " idle jet frame(s) before period " +
                                      std::to_string(slot) + " without a change of phase");
        }
        idle_since_data_ = 0;
        grid_ = offset;
        grid_valid_ = true;

        ++data_frames_;
        last_data_slot_ = slot;
        if (!resumed_) {
            resumed_ = true;
            resume_time_ = frame.start;
            last_number_slot_ = -1;
        }
        resolve(slot, frame, decoded, lane0_start(followed, slot, before_move), offset);
    }

    // Periods without a data frame at a change of phase. The first event on
    // the new phase starts 108 to 143 engine cycles after the last one, on an
    // engine edge up to 7 UI after its T(e) + 9 UI. A move later by less than
    // 119 UI (17 cycles) keeps that below 126 cycles and may skip two periods,
    // and every other move may skip three.
    static constexpr double kTwoPeriodMoveUi = 119.0;

    static int64_t periods_allowed(double move_ui) {
        return move_ui >= 0.0 && move_ui < kTwoPeriodMoveUi ? 2 : 3;
    }

    // A change of phase: at most --phase-changes of them per start or reset
    void phase_moved(Time start, int64_t slot, int region, Time offset) {
        ++phase_moves_;
        const int64_t skipped = slot - last_data_slot_ - 1;
        const double move = to_ui(offset - grid_);
        const int64_t allowed = periods_allowed(move);
        char line[240];
        std::snprintf(line, sizeof line,
                      "phase change: to region %d, %+.2f UI, %lld periods without data and %d idle frames before period %lld",
                      region, move, (long long)skipped, idle_since_data_, (long long)slot);
        recoveries_.push_back(line);
        if (skipped > allowed || int64_t(pending_missing_.size()) > allowed)
            fail(start, std::string(line) + ", more than " + std::to_string(allowed) + " periods");
        if (phase_moves_ > options_.phase_changes)
            fail(start, std::string(line) + ", more than " + std::to_string(options_.phase_changes) +
                            " changes since the last start");
        excused_missing_ += int(pending_missing_.size());
        pending_missing_.clear();
    }

    void resolve_missing(int64_t slot) {
        const Time due = expected_output(slot);
        if (excused(due)) {
            ++excused_missing_;
            apply_reset(due);
        } else {
            // Up to three may still belong to a change of phase
            pending_missing_.push_back({slot, plans_[slot].event != -1});
            if (pending_missing_.size() > 3)
                fail_pending();
        }
        plans_.erase(slot);
    }

    void fail_pending() {
        for (const auto &missing : pending_missing_) {
            fail(expected_output(missing.first), "no data frame for event period " + std::to_string(missing.first));
            if (missing.second)
                ++event_failures_;
        }
        pending_missing_.clear();
    }

    // A board reset makes every region retrain
    void apply_reset(Time due) {
        if (due < reset_time_ || reset_applied_ == reset_time_)
            return;
        reset_applied_ = reset_time_;
        for (int region = 0; region < l1t::kRegions; ++region) {
            RegionWatch &watch = watch_[region];
            watch = RegionWatch{};
            watch.recovered = absent(region);
            watch.disturbed_at = reset_time_;
            watch.cause = reset_time_ > 0 ? "board reset" : "start-up";
        }
    }

    void resolve(int64_t slot, const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded,
                 Time pin, Time offset) {
        const SlotPlan &plan = plans_[slot];
        const Time due = expected_output(slot);
        apply_reset(due);
        std::vector<std::string> problems;

        // Latency
        const double latency = to_ui(frame.start - pin);
        latency_min_ = latency_count_ ? std::min(latency_min_, latency) : latency;
        latency_max_ = latency_count_ ? std::max(latency_max_, latency) : latency;
        ++latency_count_;
        if (std::fabs(latency - kLatencyUi) > options_.tolerance_ui)
            problems.push_back("latency " + fixed(latency) + " UI");
        check_exact_latency(slot, latency, pin, problems);
        if (options_.print_latency)
            std::printf("latency period %lld (%s): %.3f UI\n", (long long)slot,
                        describe(plan).c_str(), latency);

        // Board event number
        if (last_number_slot_ >= 0 &&
            uint8_t(decoded.event_number - last_number_) != uint8_t(slot - last_number_slot_))
            problems.push_back("event number " + std::to_string(decoded.event_number) +
                               " does not follow " + std::to_string(last_number_));
        last_number_ = decoded.event_number;
        last_number_slot_ = slot;

        // Region flags
        const uint64_t status = decoded.status;
        const unsigned bad = unsigned(status >> 42) & 0x3f;
        const unsigned aligned = unsigned(status >> 17) & 0x3f;
        l1t::BoardEvent event;
        event.event_number = decoded.event_number;
        event.frames = plan.frames;
        for (int lane = 0; lane < kInputLanes; ++lane)
            if (plan.stuck[lane])
                for (int j = 0; j < kFrameUi; ++j)
                    event.frames[lane / kRegionLanes][20 * (j / 4) + 4 * (lane % kRegionLanes) + j % 4] = false;

        for (int region = 0; region < l1t::kRegions; ++region) {
            RegionWatch &watch = watch_[region];
            const bool is_bad = bad >> region & 1;
            const bool is_aligned = aligned >> region & 1;
            l1t::LinkState &link = event.links[region];
            link.aligned = is_aligned;
            link.link_error = is_bad;
            const std::string name = "region " + std::to_string(region);

            // Conditions of specification 5.2
            const Time sent = lane0_start(region, slot);
            const double distance = std::fabs(distance_ui(region, slot, offset));
            const bool outside = distance >= kWindowOutside;
            const bool edge = distance > kWindowInside && !outside;
            const bool fault = plan.fault[region] != Fault::none;
            const bool receiver_steady = aligned_throughout(region, sent - kFramePs, sent + kFramePs + 100000);
            if (is_bad && !dead(region) && !fault && !outside && !edge && receiver_steady)
                problems.push_back(name + " bad while aligned, in its window and intact");
            if (!is_bad && (dead(region) || fault || outside))
                problems.push_back(name + " not flagged bad" +
                                   (dead(region) ? " (never aligned)" : fault ? " after its injected fault"
                                                                              : " outside the arrival window"));
            if (!is_bad && !aligned_somewhere(region, sent, sent + kFramePs))
                problems.push_back(name + " good while its receiver was not aligned");

            // Aligned bit against the receiver
            if (is_aligned && !aligned_somewhere(region, sent - 2 * kFramePs, frame.start))
                problems.push_back(name + " aligned bit set while its receiver was not aligned");
            if (!is_aligned && aligned_throughout(region, sent - 2 * kFramePs, frame.start))
                problems.push_back(name + " aligned bit clear while its receiver was aligned");

            // Recovery
            if (absent(region))
                continue;
            if (fault) {
                if (watch.recovered || !watch.needs_retrain || watch.cause == "alignment loss") {
                    const Time disturbed = watch.cause == "alignment loss" ? watch.disturbed_at : due;
                    watch = RegionWatch{};
                    watch.disturbed_at = disturbed;
                    watch.needs_retrain = true;
                    watch.cause = plan.fault[region] == Fault::crc_error ? "CRC error"
                                : plan.fault[region] == Fault::lost_lane ? "lost lane" : "lane move";
                }
                watch.good_run = 0;
            } else if (!watch.recovered) {
                watch.seen_unaligned |= !is_aligned;
                if (!is_bad && is_aligned && (watch.seen_unaligned || !watch.needs_retrain)) {
                    if (watch.good_run++ == 0)
                        watch.good_since = due;
                    if (watch.good_run >= kGoodRun)
                        recovered(region, watch);
                } else {
                    watch.good_run = 0;
                }
            }
        }

        // Model
        const l1t::BoardResult expected = l1t::run_board(event, settings_);
        if (expected.output != frame.bits)
            describe_difference(expected, decoded, frame.bits, problems);
        if (printed_frame(frame.start))
            std::printf("frame at %.3f us: period %lld, %s the model's frame\n", to_us(frame.start),
                        (long long)slot, expected.output == frame.bits ? "equal to" : "differs from");

        const bool counted = plan.event != -1;
        if (plan.event == -1)
            ++idle_periods_;
        if (problems.empty()) {
            if (counted)
                ++event_passes_;
        } else {
            if (counted)
                ++event_failures_;
            std::string text = "period " + std::to_string(slot) + " (" + describe(plan) + ", status " +
                               hex_word(status, 12) + "):";
            for (const std::string &problem : problems)
                text += " " + problem + ";";
            fail(frame.start, text, &problems);
        }
        plans_.erase(slot);
    }

    // By specification 4.3 the output leaves 840 UI plus L after frame bit 0
    // at the pin, where L is the delay at the lower edge of the eye chosen,
    // the first whole eye of the 1.78 UI scan. For a pin time that lies f UI
    // past a UI edge that eye begins at 1 - f, and it is whole for any eye up
    // to 1 UI wide while 1 - f leaves a UI of scan above it. Earlier pin
    // times leave the choice to the eye width, and the check fails for them.
    // A pin time within 2 ps of the grid, as rounding to the picosecond
    // leaves it, gives 840 UI.
    static double pin_latency(Time pin) {
        const double scan_ui = to_ui(127 * 25);
        const double ui = to_ui(pin);
        const double past = ui - std::floor(ui);
        const double edge = past < 0.001 || past > 0.999 ? 0.0 : 1.0 - past;
        return edge + 1.0 <= scan_ui ? kLatencyUi + edge : -1.0;
    }

    void check_exact_latency(int64_t slot, double latency, Time pin, std::vector<std::string> &problems) {
        if (options_.exact_latency_ui < 0.0)
            return;
        const double tolerance = options_.exact_latency_ui;
        const double due = pin_latency(pin);
        if (due < 0.0)
            problems.push_back("pin time " + fixed(to_ui(pin)) + " UI leaves the latency to the eye width");
        else if (std::fabs(latency - due) > tolerance)
            problems.push_back("latency " + fixed(latency) + " UI where the pin time gives " + fixed(due) + " UI");

        if (slot < outage_from_) {
            latency_before_ = latency;
            before_outage_ = true;
        } else if (outage_until_ >= 0 && slot >= outage_until_) {
            after_min_ = after_count_ ? std::min(after_min_, latency) : latency;
            after_max_ = after_count_ ? std::max(after_max_, latency) : latency;
            ++after_count_;
            if (before_outage_ && std::fabs(latency - latency_before_) > tolerance)
                problems.push_back("latency " + fixed(latency) + " UI after the outage, " +
                                   fixed(latency_before_) + " UI before it");
        }
    }

    void recovered(int region, RegionWatch &watch) {
        watch.recovered = true;
        const double took = to_us(watch.good_since - watch.disturbed_at);
        if (phase_ == Phase::training && all_recovered()) {
            phase_ = Phase::running;
            first_running_ = next_plan_;
            trained_at_ = watch.good_since;
            if (first_release_ < 0)
                first_release_ = release_time_;
        }
        if (watch.cause == "start-up")
            return;
        char line[160];
        std::snprintf(line, sizeof line, "recovery: region %d good again %.1f us after its %s",
                      region, took, watch.cause.c_str());
        recoveries_.push_back(line);
        if (took > options_.recovery_limit_us)
            fail(watch.good_since, std::string(line) + ", beyond the limit");
    }

    void describe_difference(const l1t::BoardResult &expected, const l1t::DecodedOutput &seen,
                             const l1t::OutputFrame &seen_bits, std::vector<std::string> &problems) const {
        const l1t::DecodedOutput want = l1t::decode_output_frame(expected.output);
        auto hex = [](uint64_t value) {
            char text[24];
            std::snprintf(text, sizeof text, "%012llx", (unsigned long long)value);
            return std::string(text);
        };
        if (want.event_number != seen.event_number || want.idle != seen.idle || want.fallback != seen.fallback)
            problems.push_back("header differs");
        for (int j = 0; j < l1t::kOutputJets; ++j)
            if (want.jets[j] != seen.jets[j])
                problems.push_back("jet " + std::to_string(j) + " " + hex(seen.jets[j]) + ", model " + hex(want.jets[j]));
        if (want.sums != seen.sums)
            problems.push_back("sums " + hex(seen.sums) + ", model " + hex(want.sums));
        if (want.status != seen.status)
            problems.push_back("status " + hex(seen.status) + ", model " + hex(want.status));
        const uint64_t crc_seen = frame_field(seen_bits, 960, 48);
        const uint64_t crc_want = frame_field(expected.output, 960, 48);
        if (crc_seen != crc_want)
            problems.push_back("CRC word " + hex(crc_seen) + ", model " + hex(crc_want));
        if (problems.empty())
            problems.push_back("frame bits differ outside the decoded fields");
    }

    std::string describe(const SlotPlan &plan) const {
        if (plan.event >= 0)
            return events_[plan.event].source;
        if (plan.random)
            return "filler " + std::to_string(-plan.event - 2);
        return "idle input";
    }

    static std::string fixed(double value) {
        char text[32];
        std::snprintf(text, sizeof text, "%.3f", value);
        return text;
    }

    // Failures are also counted by kind, with numbers and words masked
    static std::string kind_of(const std::string &text) {
        static const std::regex word("[0-9a-f]{8,}");
        static const std::regex number("[+-]?[0-9]+(\\.[0-9]+)?");
        return std::regex_replace(std::regex_replace(text, word, "W"), number, "N");
    }

    // The first three failures of each kind are printed
    void fail(Time when, const std::string &what, const std::vector<std::string> *problems = nullptr) {
        bool fresh = false;
        if (problems)
            for (const std::string &problem : *problems)
                fresh |= ++kinds_[kind_of(problem)] <= 3;
        else
            fresh = ++kinds_[kind_of(what)] <= 3;
        ++failures_;
        if (fresh && printed_ < 120) {
            ++printed_;
            std::printf("FAIL at %.3f us: %s\n", to_us(when), what.c_str());
        }
    }

    const Options &options_;
    std::vector<Event> events_;
    std::vector<l1t::EventRecord> filler_events_;
    l1t::EventGenerator filler_;
    l1t::Settings settings_;
    Time input_start_;
    std::array<Time, l1t::kRegions> region_starts_;
    std::bitset<l1t::kRegions> outside_;

    Phase phase_ = Phase::training;
    std::map<int64_t, SlotPlan> plans_;
    int64_t next_plan_ = 0;
    int64_t observed_ = 0;
    int64_t first_running_ = 0;
    int64_t unsettled_until_ = -1;
    int64_t last_event_slot_ = -1;
    int64_t move_slot_ = -1;
    int next_event_ = 0;

    std::array<RegionWatch, l1t::kRegions> watch_{};
    std::array<std::vector<std::pair<Time, bool>>, l1t::kRegions> aligned_history_;
    std::array<std::vector<Time>, l1t::kRegions> fault_times_;
    std::vector<std::pair<int, Time>> losses_;
    std::vector<std::pair<Time, Time>> resets_;
    Time reset_assert_ = -1, reset_release_ = -1;
    Time reset_time_ = 0, reset_applied_ = -1, release_time_ = 0, first_release_ = -1;
    Time unlock_from_ = -1, unlock_until_ = -1;
    bool measure_hit_ = false, awaiting_ = false;
    Time awaited_from_ = 0;
    int awaited_region_ = 0;
    bool resumed_ = false;
    Time resume_time_ = 0;
    Time first_aligned_ = -1;
    int first_aligned_region_ = -1;
    bool late_start_failed_ = false;
    Time trained_at_ = -1;

    // Lanes that start again, and the delay line of each lane 0
    bool quiet_ = false;
    std::vector<Restart> restarts_;
    std::array<DelayWatch, l1t::kRegions> delay_{};
    unsigned delay_loadn_ = 0x3f;
    uint64_t delay_taps_ = 0;
    std::array<std::vector<int>, l1t::kRegions> aligned_taps_;
    int64_t outage_from_ = INT64_MAX, outage_until_ = -1;
    Time stop_from_ = -1, stop_until_ = -1;
    std::vector<int> stop_taps_;
    bool before_outage_ = false;
    double latency_before_ = 0, after_min_ = 0, after_max_ = 0;
    int after_count_ = 0;

    // Phase in use, as the offset of T(e) from the period start
    bool grid_valid_ = false;
    Time grid_ = 0;
    std::vector<std::pair<Time, Time>> grids_;
    int phase_moves_ = 0;
    int idle_since_data_ = 0;
    int64_t last_data_slot_ = -1;
    std::vector<std::pair<int64_t, bool>> pending_missing_;
    int64_t last_number_slot_ = -1;
    uint8_t last_number_ = 0;

    struct FrameSeen {
        uint8_t number;
        Time start;
    };
    std::map<int64_t, FrameSeen> jet_frames_, reserved_;
    std::vector<std::string> recoveries_;
    double latency_min_ = 0, latency_max_ = 0;
    int latency_count_ = 0;
    int data_frames_ = 0, idle_frames_ = 0, idle_periods_ = 0, reserved_frames_ = 0;
    int excused_missing_ = 0, excused_faults_ = 0;
    int event_passes_ = 0, event_failures_ = 0, failures_ = 0;
    std::map<std::string, int> kinds_;
    int printed_ = 0;
    Time last_report_ = 0;
};

// ============================================================================
// Free-running clocks
// ============================================================================
struct Clock {
    double half;        // ps
    Time phase;
    int64_t edges = 0;
    bool level = false;
    Time next() const { return phase + Time(std::llround(double(edges) * half)); }
    void toggle() { level = !level; ++edges; }
};

// ============================================================================
// Lane setup
// ============================================================================
// Arrival of each region in UI, the mistimed one included
std::array<double, l1t::kRegions> arrivals(const Options &options) {
    std::array<double, l1t::kRegions> ui{};
    for (int region = 0; region < l1t::kRegions; ++region)
        ui[region] = 4.0 * options.offsets[region] + options.arrival_ui[region];
    if (options.mistimed_region >= 0)
        ui[options.mistimed_region] += 4.0 * options.mistimed_cycles;
    return ui;
}

bool never_aligns(const Options &options, int region) {
    return options.silent[size_t(region)] ||
           (options.stuck_lane >= 0 && options.stuck_lane / kRegionLanes == region);
}

// The board's rule (specification 4.2): the region with the most regions
// within 2 link cycles of its own arrival gives the phase, ties to the lower
// number. Regions 3 link cycles or more from it lie outside its window.
int reference_region(const Options &options, std::bitset<l1t::kRegions> &outside) {
    const std::array<double, l1t::kRegions> ui = arrivals(options);
    int best = 0, best_count = 0;
    for (int region = 0; region < l1t::kRegions; ++region) {
        if (never_aligns(options, region))
            continue;
        int count = 0;
        for (int other = 0; other < l1t::kRegions; ++other)
            count += !never_aligns(options, other) && std::fabs(ui[other] - ui[region]) <= 8.5;
        if (count > best_count) {
            best = region;
            best_count = count;
        }
    }
    for (int region = 0; region < l1t::kRegions; ++region)
        outside[size_t(region)] = std::fabs(ui[region] - ui[best]) >= 11.5;
    if (options.mistimed_region == best)
        usage("the mistimed region would give the phase");
    return best;
}

LaneSetup lane_setup(const Options &options) {
    LaneSetup setup;
    const std::array<double, l1t::kRegions> ui = arrivals(options);
    std::array<Time, l1t::kRegions> fraction{};
    for (int region = 0; region < l1t::kRegions; ++region) {
        setup.offset_ui[region] = int(std::floor(ui[region]));
        fraction[region] = Time(std::llround((ui[region] - std::floor(ui[region])) * 12500.0 / 7.0));
    }
    setup.drift_step = options.drift_step;
    setup.drift_limit = options.drift_limit;
    if (options.stop_from_us >= 0.0)
        std::tie(setup.stop_from, setup.stop_until) = stop_window(options);
    l1t::Random random(options.seed * 7919 + 13);
    for (int lane = 0; lane < kInputLanes; ++lane)
        setup.skew[lane] = (options.max_skew > 0 ? random.integer(0, int(options.max_skew)) : 0) +
                           (options.same_phase ? options.input_phase : 0) + fraction[lane / kRegionLanes];

    // Lane 0 of any region can carry the latency reference, so its skew sets
    // its phase against the UI grid and it never drifts
    for (int region = 0; region < l1t::kRegions; ++region)
        setup.skew[kRegionLanes * region] = options.input_phase + fraction[region];

    for (int chosen = 0; chosen < std::min(options.drifting_lanes, kInputLanes - l1t::kRegions);) {
        const int lane = random.integer(1, kInputLanes - 1);
        if (lane % kRegionLanes != 0 && !setup.drifting[lane]) {
            setup.drifting[lane] = true;
            ++chosen;
        }
    }
    return setup;
}

}  // namespace
}  // namespace toptb

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv) {
    using namespace toptb;
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->debug(0);
    context->randReset(2);

    // An RTL error is counted as a failure and the run goes on, so the
    // frames around it are still checked
    context->errorLimit(1000000);
    context->fatalOnError(false);

    const Options options = parse_options(argc, argv);
    std::bitset<l1t::kRegions> outside;
    const int phase_region = reference_region(options, outside);

    std::vector<Event> events;
    try {
        events = load_events(options);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "top_tb: %s\n", error.what());
        return 1;
    }

    // Clocks and input timing
    Clock reference{double(kRefHalfPs), 0};
    Clock oscillator{20000.0 / (1.0 + options.osc_ppm * 1e-6), options.osc_phase};
    Clock ethernet{4000.0, 1234};
    const Time release = 2000000;
    const Time input_start = 40 * 2 * kRefHalfPs;
    const LaneSetup setup = lane_setup(options);
    std::array<Time, l1t::kRegions> region_starts{};
    for (int region = 0; region < l1t::kRegions; ++region)
        region_starts[size_t(region)] = input_start + ui_time(setup.offset_ui[region]) +
                                        setup.skew[kRegionLanes * region];
    const Time reference_start = region_starts[size_t(phase_region)];

    Scenario scenario(options, std::move(events), input_start, region_starts, outside);
    scenario.start(release);
    InputLanes inputs([&](int64_t slot) -> const SlotPlan & { return scenario.plan(slot); },
                      input_start, setup);

    auto top = std::make_unique<Vtop_tb>(context.get(), "top_tb");
    if (std::string(context->timeprecisionString()) != "1ps") {
        std::fprintf(stderr, "top_tb: time precision is %s, the harness counts in ps\n",
                     context->timeprecisionString());
        return 1;
    }
    Time now = 0;
    OutputLanes outputs([&](const OutputLanes::Frame &frame) { scenario.on_frame(frame); },
                        [&](const std::string &what) { scenario.on_fault(now, what); });

    std::printf("inputs from %.3f us, phase region %d, first reference bit at %lld ps, arrivals (UI)",
                to_us(input_start), phase_region, (long long)reference_start);
    for (int region = 0; region < l1t::kRegions; ++region)
        std::printf(" %.2f", to_ui(region_starts[size_t(region)] - input_start));
    std::printf(", %zu drifting lanes\n", setup.drifting.count());

    top->ref_clk = 0;
    top->osc_clk = 0;
    top->rgmii_rx_clk = 0;
    top->rgmii_rx_ctl = 0;
    top->rgmii_rxd = 0;
    top->board_reset_n = 0;
    top->rx = 0;
    top->eval();

    // Event loop
    const Time limit = Time(options.time_limit_us * 1e6);
    const auto wall_start = std::chrono::steady_clock::now();
    bool reset_released = false;
    int errors_seen = 0;
    unsigned aligned_seen = 0;
    while (!scenario.done()) {
        Time next = std::min({reference.next(), oscillator.next(), ethernet.next(),
                              inputs.next_time(), scenario.next_reset_event(),
                              reset_released ? INT64_MAX : release});
        if (top->eventsPending())
            next = std::min(next, Time(top->nextTimeSlot()));
        if (next >= limit)
            break;
        now = next;
        context->time(uint64_t(now));

        if (reference.next() == now) {
            reference.toggle();
            top->ref_clk = reference.level;
        }
        if (oscillator.next() == now) {
            oscillator.toggle();
            top->osc_clk = oscillator.level;
        }
        if (ethernet.next() == now) {
            ethernet.toggle();
            top->rgmii_rx_clk = ethernet.level;
        }
        if (!reset_released && now >= release) {
            reset_released = true;
            top->board_reset_n = 1;
        }
        bool level;
        if (scenario.reset_due(now, level)) {
            top->board_reset_n = level;
            std::printf("board reset %s at %.3f us\n", level ? "released" : "asserted", to_us(now));
        }
        if (inputs.next_time() <= now)
            top->rx = inputs.apply(now);

        top->eval();
        if (context->errorCount() > errors_seen) {
            scenario.on_assertion(now, context->errorCount() - errors_seen);
            errors_seen = context->errorCount();
            context->gotFinish(false);
        }
        scenario.on_delay_tap(now, top->lane0_loadn, top->lane0_tap);
        if (top->receiver_aligned != aligned_seen) {
            aligned_seen = top->receiver_aligned;
            scenario.on_aligned(now, aligned_seen);
        }
        scenario.on_phase_tap(now, top->phase_awaiting, top->phase_region, top->left_lock);
        outputs.sample(now, top->tx);
        scenario.sweep(now);
    }
    top->final();

    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("simulated %.1f us in %.0f s of wall time\n", to_us(now), wall);
    return scenario.finish(now);
}
