// ============================================================================
// input_lanes.hpp : serial input lanes from planned event periods
// ============================================================================
#pragma once

#include "link_timing.hpp"

#include "l1t/model.hpp"

#include <array>
#include <bitset>
#include <functional>
#include <queue>
#include <vector>

namespace toptb {

// ============================================================================
// Event period plan
// ============================================================================
enum class Fault : uint8_t { none, crc_error, lost_lane, lane_move };

struct SlotPlan {
    int64_t number = 0;
    std::array<l1t::InputFrame, l1t::kRegions> frames{};   // as sent on the wire
    std::bitset<kInputLanes> stuck;                          // lane held low
    std::bitset<kInputLanes> late;                           // lane one UI late
    std::array<Fault, l1t::kRegions> fault{};                // bad on purpose
    int event = -1;                                          // -1 for idle frames
    bool random = false;
};

struct LaneSetup {
    std::array<int, l1t::kRegions> offset_ui{};
    std::array<Time, kInputLanes> skew{};
    std::bitset<kInputLanes> drifting;
    Time drift_step  = 2;
    Time drift_limit = 100;
    Time stop_from   = -1;   // every lane low from here
    Time stop_until  = -1;
};

// Bit j of a lane's 252-bit group sequence in one frame
inline bool lane_bit(const l1t::InputFrame &frame, int lane, int j) {
    return frame[20 * (j / 4) + 4 * lane + j % 4];
}

// ============================================================================
// Lane streams
// ============================================================================
// A lane looks no further than the end of its current frame, so a plan is
// asked for only when its period is about to start and can still follow
// what the outputs have shown.
class InputLanes {
public:
    using PlanSource = std::function<const SlotPlan &(int64_t)>;

    InputLanes(PlanSource source, Time start, const LaneSetup &setup)
        : source_(std::move(source)), start_(start), setup_(setup) {
        for (int lane = 0; lane < kInputLanes; ++lane) {
            lanes_[lane].index = lane;
            schedule(lanes_[lane]);
        }
    }

    Time next_time() const { return pending_.top().first; }

    // Applies every lane change due at time and returns the pin word
    uint32_t apply(Time time) {
        while (!pending_.empty() && pending_.top().first <= time) {
            Lane &lane = lanes_[pending_.top().second];
            pending_.pop();
            lane.level = lane.next_level;
            schedule(lane);
        }
        uint32_t word = 0;
        for (const Lane &lane : lanes_)
            word |= uint32_t(lane.level) << lane.index;
        return word;
    }

    // Time at the pin of bit j of a lane's frame in a given period
    Time bit_time(int lane, int64_t slot, int j) const {
        const int region = lane / kRegionLanes;
        return start_ + slot * kFramePs + ui_time(setup_.offset_ui[region] + j) +
               setup_.skew[lane] + drift(lane, slot);
    }

    // Bounded triangle, the same for every drifting lane
    Time drift(int lane, int64_t slot) const {
        if (!setup_.drifting[lane])
            return 0;
        const Time limit = setup_.drift_limit;
        const Time phase = (slot * setup_.drift_step) % (4 * limit);
        if (phase <= limit)
            return phase;
        if (phase <= 3 * limit)
            return 2 * limit - phase;
        return phase - 4 * limit;
    }

private:
    struct Lane {
        int index = 0;
        int64_t slot = 0;
        int bit = 0;
        bool level = false;
        bool next_level = false;
    };

    void schedule(Lane &lane) {
        const SlotPlan &plan = source_(lane.slot);
        const int region_lane = lane.index % kRegionLanes;
        const bool stuck = plan.stuck[lane.index];
        const int late = plan.late[lane.index] ? 1 : 0;
        for (; lane.bit < kFrameUi; ++lane.bit) {
            const Time time = bit_time(lane.index, lane.slot, lane.bit + late);
            const bool stopped = time >= setup_.stop_from && time < setup_.stop_until;
            const bool value = !stuck && !stopped &&
                lane_bit(plan.frames[lane.index / kRegionLanes], region_lane, lane.bit);
            if (value != lane.level) {
                lane.next_level = value;
                pending_.push({time, lane.index});
                ++lane.bit;
                return;
            }
        }

        // No change left in this frame, so wake at the start of the next
        ++lane.slot;
        lane.bit = 0;
        lane.next_level = lane.level;
        pending_.push({bit_time(lane.index, lane.slot, 0), lane.index});
    }

    PlanSource source_;
    Time start_;
    LaneSetup setup_;
    std::array<Lane, kInputLanes> lanes_{};
    std::priority_queue<std::pair<Time, int>, std::vector<std::pair<Time, int>>,
                        std::greater<std::pair<Time, int>>> pending_;
};

}  // namespace toptb
