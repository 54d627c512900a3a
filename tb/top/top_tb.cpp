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
#include <memory>
#include <stdexcept>
#include <string>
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

    int mistimed_region = -1;
    int mistimed_cycles = 0;
    int first_region = -1;
    double quiet_until_us = 0.0;
    int phase_changes = 0;
    std::bitset<l1t::kRegions> silent;

    int crc_region = -1;
    int crc_at     = 0;
    int lost_lane  = -1;
    int lost_at    = 0;
    int lost_frames = 4;
    int reset_at   = -1;

    double tolerance_ui      = 0.5;
    double time_limit_us     = 3000.0;
    double recovery_limit_us = 2000.0;
    bool print_latency       = false;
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

Options parse_options(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string name = argv[i];
        if (name.rfind("+", 0) == 0)
            continue;
        if (name == "--print-latency") {
            options.print_latency = true;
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
            else if (name == "--time-limit-us")     options.time_limit_us = std::stod(value);
            else if (name == "--recovery-limit-us") options.recovery_limit_us = std::stod(value);
            else usage("unknown option " + name);
        } catch (const std::logic_error &) {
            usage("bad value '" + value + "' for " + name);
        }
    }
    if (options.crc_region >= l1t::kRegions || options.lost_lane >= kInputLanes)
        usage("error injection names a region or lane that does not exist");
    if (options.mistimed_region >= l1t::kRegions || options.first_region >= l1t::kRegions)
        usage("--mistimed and --first-region name a region from 0 to 5");
    if (options.mistimed_region >= 0 && (options.mistimed_cycles < 4 || options.mistimed_cycles > 20))
        usage("a mistimed region lies 4 to 20 link cycles outside the others");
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
// only while a region is retraining. At every other time they are expected
// to show the region aligned and good.
class Scenario {
public:
    Scenario(const Options &options, std::vector<Event> events, Time input_start,
             const std::array<Time, l1t::kRegions> &region_starts, int expected_region)
        : options_(options), events_(std::move(events)), filler_(options.seed + 1, l1t::EventMix::link_states),
          input_start_(input_start), region_starts_(region_starts), reference_(expected_region) {
        for (int region = 0; region < l1t::kRegions; ++region)
            if (absent(region))
                watch_[region].recovered = true;
    }

    // A mistimed or silent region is never used and must be flagged bad
    bool absent(int region) const {
        return region == options_.mistimed_region || options_.silent[size_t(region)];
    }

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
            } else if (!settled || !finished_injections(step)) {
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

        // Regions other than the first send nothing until the quiet time
        // ends, and silent regions never send
        const bool quiet = options_.first_region >= 0 &&
                           input_start_ + slot * kFramePs < Time(options_.quiet_until_us * 1e6);
        for (int lane = 0; lane < kInputLanes; ++lane) {
            const int region = lane / kRegionLanes;
            if (options_.silent[size_t(region)] || quiet && region != options_.first_region)
                plan.stuck[lane] = true;
        }
        return plan;
    }

    // Board reset pulses requested by the plan
    bool reset_due(Time now, bool &level) {
        if (reset_assert_ >= 0 && now >= reset_assert_) {
            reset_assert_ = -1;
            reset_time_ = now;
            resumed_ = false;
            phase_moves_ = 0;
            last_data_slot_ = -1;
            last_earlier_slot_ = -1;
            level = false;
            return true;
        }
        if (reset_release_ >= 0 && now >= reset_release_) {
            reset_release_ = -1;
            release_time_ = now;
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

    void start(Time release) { release_time_ = release; }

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

        if (!decoded.sync_ok || !decoded.crc_ok) {
            if (excused(frame.start))
                ++excused_faults_;
            else
                fail(frame.start, "jet frame with " + std::string(decoded.sync_ok ? "bad CRC" : "bad sync"));
            return;
        }
        if (decoded.idle) {
            check_idle_frame(frame, decoded);
            return;
        }
        data_frame(frame, decoded);
    }

    void on_fault(Time now, const std::string &what) {
        if (resumed_ && !moving())
            fail(now, what);
        else
            ++excused_faults_;
    }

    // Periods whose frame is overdue are resolved as missing
    void sweep(Time now) {
        while (observed_ < next_plan_ && expected_output(observed_) + 2 * kFramePs < now) {
            resolve_missing(observed_);
            ++observed_;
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

        if (trained_at_ >= 0)
            std::printf("training: every region aligned %.1f us after the reset was released\n",
                        to_us(trained_at_ - first_release_));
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

    const char *phase_name() const {
        switch (phase_) {
        case Phase::training: return "training";
        case Phase::running:  return "running";
        default:              return "draining";
        }
    }

    // ------------------------------------------------------------------------
    // Injections
    // ------------------------------------------------------------------------
    bool finished_injections(int64_t step) const {
        const int64_t last = std::max({int64_t(options_.crc_region >= 0 ? options_.crc_at : -1),
                                       int64_t(options_.lost_lane >= 0 ? options_.lost_at + options_.lost_frames : -1),
                                       int64_t(options_.reset_at)});
        return step > last;
    }

    void inject(int64_t step, int64_t slot, SlotPlan &plan) {
        // One candidate bit flipped, so only the CRC can tell
        if (options_.crc_region >= 0 && step == options_.crc_at) {
            plan.frames[options_.crc_region].flip(100);
            plan.fault[options_.crc_region] = Fault::crc_error;
            unsettled_until_ = std::max(unsettled_until_, slot);
        }
        if (options_.lost_lane >= 0 && step >= options_.lost_at &&
            step < options_.lost_at + options_.lost_frames) {
            plan.stuck[options_.lost_lane] = true;
            plan.fault[options_.lost_lane / kRegionLanes] = Fault::lost_lane;
            unsettled_until_ = std::max(unsettled_until_, slot);
        }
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
    Time reference_time(int64_t slot) const { return region_starts_[size_t(reference_)] + slot * kFramePs; }

    // Region whose lane 0 a frame follows by 840 UI, or -1
    int region_followed(Time start, int64_t slot) const {
        int best = -1;
        double best_error = options_.tolerance_ui;
        for (int region = 0; region < l1t::kRegions; ++region) {
            if (absent(region))
                continue;
            const double error = std::fabs(to_ui(start - region_starts_[size_t(region)] - slot * kFramePs) - kLatencyUi);
            if (error <= best_error) {
                best = region;
                best_error = error;
            }
        }
        return best;
    }

    Time expected_output(int64_t slot) const { return reference_time(slot) + ui_time(kLatencyUi); }

    int64_t slot_of(Time start) const {
        const Time from = start - expected_output(0);
        return from >= 0 ? (from + kFramePs / 2) / kFramePs : -((-from + kFramePs / 2) / kFramePs);
    }

    // A frame that a reset cut short is lost as well
    bool excused(Time start) const {
        return moving() || start + kFramePs >= reset_time_ && (!resumed_ || start < resume_time_);
    }

    // Until every region is back after a start or reset, the board may move
    // its phase as regions align, so breaks in the frame stream are counted
    // and not failed, and the phase region is taken from each data frame
    bool moving() const { return resumed_ && !all_recovered(); }

    // ------------------------------------------------------------------------
    // Reserved pairs
    // ------------------------------------------------------------------------
    void reserved_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        ++reserved_frames_;
        if (frame.bits != l1t::encode_idle_output_frame(decoded.event_number, false)) {
            if (excused(frame.start))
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
    void check_idle_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        ++idle_frames_;
        if (frame.bits != l1t::encode_idle_output_frame(decoded.event_number, false))
            fail(frame.start, "idle jet frame differs from the model's idle frame");
        else if (!excused(frame.start))
            fail(frame.start, "idle jet frame while data frames were due");
    }

    void data_frame(const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        const int64_t slot = slot_of(frame.start);
        if (!resumed_ || moving()) {
            const int followed = region_followed(frame.start, slot);
            if (followed < 0) {
                // A frame on the phase of a mistimed region is not checked
                if (options_.mistimed_region >= 0) {
                    ++earlier_phase_frames_;
                    last_earlier_slot_ = slot;
                    return;
                }
            } else if (followed != reference_ || !resumed_) {
                if (resumed_ || last_earlier_slot_ >= 0)
                    phase_moved(frame.start, slot, followed);
                reference_ = followed;
                char line[120];
                std::snprintf(line, sizeof line, "phase region: %d from %.1f us", reference_, to_us(frame.start));
                recoveries_.push_back(line);
            }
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
        ++data_frames_;
        last_data_slot_ = slot;
        if (!resumed_) {
            resumed_ = true;
            resume_time_ = frame.start;
            last_number_slot_ = -1;
        }
        resolve(slot, frame, decoded);
    }

    // A change of phase region: at most --phase-changes of them per start
    // or reset, and at most two event periods without a data frame
    void phase_moved(Time start, int64_t slot, int region) {
        const int64_t last = std::max(last_data_slot_, last_earlier_slot_);
        const bool from_mistimed = last_earlier_slot_ > last_data_slot_;
        ++phase_moves_;
        last_number_slot_ = -1;
        char line[240];
        if (from_mistimed)
            std::snprintf(line, sizeof line,
                          "phase change: mistimed region %d (%d frames) to %d, %lld periods without data before period %lld",
                          options_.mistimed_region, earlier_phase_frames_, region, (long long)(slot - last - 1),
                          (long long)slot);
        else
            std::snprintf(line, sizeof line, "phase change: region %d to %d, %lld periods without data before period %lld",
                          reference_, region, (long long)(slot - last - 1), (long long)slot);
        recoveries_.push_back(line);
        if (slot - last - 1 > 2)
            fail(start, std::string(line) + ", more than two");
        if (phase_moves_ > options_.phase_changes)
            fail(start, std::string(line) + ", more than " + std::to_string(options_.phase_changes) +
                            " changes since the last start");
        for (int64_t skipped = observed_; skipped < slot; ++skipped)
            plans_.erase(skipped);
        observed_ = std::max(observed_, slot);
        last_earlier_slot_ = -1;
    }

    void resolve_missing(int64_t slot) {
        const Time due = expected_output(slot);
        if (excused(due)) {
            ++excused_missing_;
            apply_reset(due);
        } else {
            fail(due, "no data frame for event period " + std::to_string(slot));
            if (plans_[slot].event != -1)
                ++event_failures_;
        }
        plans_.erase(slot);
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

    void resolve(int64_t slot, const OutputLanes::Frame &frame, const l1t::DecodedOutput &decoded) {
        const SlotPlan &plan = plans_[slot];
        const Time due = expected_output(slot);
        apply_reset(due);
        std::vector<std::string> problems;

        // Latency
        const double latency = to_ui(frame.start - reference_time(slot));
        latency_min_ = latency_count_ ? std::min(latency_min_, latency) : latency;
        latency_max_ = latency_count_ ? std::max(latency_max_, latency) : latency;
        ++latency_count_;
        if (std::fabs(latency - kLatencyUi) > options_.tolerance_ui)
            problems.push_back("latency " + fixed(latency) + " UI");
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

            if (absent(region)) {
                if (!is_bad)
                    problems.push_back("unused region " + std::to_string(region) + " not flagged bad");
                link.aligned = is_aligned;
                link.link_error = is_bad;
            } else if (plan.fault[region] != Fault::none) {
                if (!is_bad)
                    problems.push_back("region " + std::to_string(region) + " not flagged bad after its injected fault");
                if (watch.recovered || !watch.needs_retrain) {
                    watch = RegionWatch{};
                    watch.needs_retrain = true;
                    watch.disturbed_at = due;
                    watch.cause = plan.fault[region] == Fault::crc_error ? "CRC error" : "lost lane";
                }
                watch.good_run = 0;
                link.aligned = is_aligned;
                link.link_error = true;
            } else if (watch.recovered) {
                if (is_bad || !is_aligned)
                    problems.push_back("region " + std::to_string(region) + (is_bad ? " bad" : " not aligned") +
                                       " while it should be running");
            } else {
                watch.seen_unaligned |= !is_aligned;
                if (!is_bad && is_aligned && (watch.seen_unaligned || !watch.needs_retrain)) {
                    if (watch.good_run++ == 0)
                        watch.good_since = due;
                    if (watch.good_run >= kGoodRun)
                        recovered(region, watch);
                } else {
                    watch.good_run = 0;
                }
                link.aligned = is_aligned;
                link.link_error = is_bad;
            }
        }

        // Model
        const l1t::BoardResult expected = l1t::run_board(event, settings_);
        if (expected.output != frame.bits)
            describe_difference(expected, decoded, problems);

        const bool counted = plan.event != -1;
        if (plan.event == -1)
            ++idle_periods_;
        if (problems.empty()) {
            if (counted)
                ++event_passes_;
        } else {
            if (counted)
                ++event_failures_;
            std::string text = "period " + std::to_string(slot) + " (" + describe(plan) + "):";
            for (const std::string &problem : problems)
                text += " " + problem + ";";
            fail(frame.start, text);
        }
        plans_.erase(slot);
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
                             std::vector<std::string> &problems) const {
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

    void fail(Time when, const std::string &what) {
        ++failures_;
        if (failures_ <= 40)
            std::printf("FAIL at %.3f us: %s\n", to_us(when), what.c_str());
        else if (failures_ == 41)
            std::printf("FAIL further failures are counted only\n");
    }

    const Options &options_;
    std::vector<Event> events_;
    std::vector<l1t::EventRecord> filler_events_;
    l1t::EventGenerator filler_;
    l1t::Settings settings_;
    Time input_start_;
    std::array<Time, l1t::kRegions> region_starts_;
    int reference_;

    Phase phase_ = Phase::training;
    std::map<int64_t, SlotPlan> plans_;
    int64_t next_plan_ = 0;
    int64_t observed_ = 0;
    int64_t first_running_ = 0;
    int64_t unsettled_until_ = -1;
    int64_t last_event_slot_ = -1;
    int next_event_ = 0;

    std::array<RegionWatch, l1t::kRegions> watch_{};
    Time reset_assert_ = -1, reset_release_ = -1;
    Time reset_time_ = 0, reset_applied_ = -1, release_time_ = 0, first_release_ = -1;
    bool resumed_ = false;
    int64_t last_earlier_slot_ = -1;
    int64_t last_data_slot_ = -1;
    int earlier_phase_frames_ = 0;
    int phase_moves_ = 0;
    Time resume_time_ = 0;
    Time trained_at_ = -1;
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
// Arrival of each region in link cycles, the mistimed one included
std::array<int, l1t::kRegions> arrivals(const Options &options) {
    std::array<int, l1t::kRegions> cycles = options.offsets;
    if (options.mistimed_region >= 0)
        cycles[options.mistimed_region] += options.mistimed_cycles;
    return cycles;
}

// The board's rule (specification 4.2): the region with the most regions
// within 2 link cycles of its own arrival gives the phase, ties to the lower
// number. The bench accepts only arrivals where the rule cannot depend on
// lane skew or clock phase, every region within one link cycle of the
// chosen one or at least four away.
int reference_region(const Options &options) {
    const std::array<int, l1t::kRegions> cycles = arrivals(options);
    int best = 0, best_count = 0;
    for (int region = 0; region < l1t::kRegions; ++region) {
        if (options.silent[size_t(region)])
            continue;
        int count = 0;
        for (int other = 0; other < l1t::kRegions; ++other)
            count += !options.silent[size_t(other)] && std::abs(cycles[other] - cycles[region]) <= 2;
        if (count > best_count) {
            best = region;
            best_count = count;
        }
    }
    for (int region = 0; region < l1t::kRegions; ++region) {
        if (options.silent[size_t(region)])
            continue;
        const int apart = std::abs(cycles[region] - cycles[best]);
        if (apart > 1 && apart < 4)
            usage("region " + std::to_string(region) + " lies " + std::to_string(apart) +
                  " link cycles from the phase region " + std::to_string(best) + ", where the rule is not exact");
        if (apart >= 4 && region != options.mistimed_region)
            usage("region " + std::to_string(region) + " lies outside the window and is not the mistimed region");
    }
    if (options.mistimed_region == best)
        usage("the mistimed region would give the phase");
    return best;
}

LaneSetup lane_setup(const Options &options) {
    LaneSetup setup;
    setup.offset_cycles = arrivals(options);
    setup.drift_step = options.drift_step;
    setup.drift_limit = options.drift_limit;
    l1t::Random random(options.seed * 7919 + 13);
    for (int lane = 0; lane < kInputLanes; ++lane)
        setup.skew[lane] = options.max_skew > 0 ? random.integer(0, int(options.max_skew)) : 0;

    // Lane 0 of any region can carry the latency reference, so its skew sets
    // its phase against the UI grid and it never drifts
    for (int region = 0; region < l1t::kRegions; ++region)
        setup.skew[kRegionLanes * region] = options.input_phase;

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

    const Options options = parse_options(argc, argv);
    const int phase_region = reference_region(options);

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
        region_starts[size_t(region)] = input_start + ui_time(4 * setup.offset_cycles[region]) +
                                        setup.skew[kRegionLanes * region];
    const Time reference_start = region_starts[size_t(phase_region)];

    Scenario scenario(options, std::move(events), input_start, region_starts, phase_region);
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

    std::printf("inputs from %.3f us, phase region %d, first reference bit at %lld ps, arrivals", to_us(input_start),
                phase_region, (long long)reference_start);
    for (int offset : setup.offset_cycles)
        std::printf(" %d", offset);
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
        outputs.sample(now, top->tx);
        scenario.sweep(now);
    }
    top->final();

    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("simulated %.1f us in %.0f s of wall time\n", to_us(now), wall);
    return scenario.finish(now);
}
