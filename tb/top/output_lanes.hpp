// ============================================================================
// output_lanes.hpp : output pair sampling and frame alignment
// ============================================================================
#pragma once

#include "link_timing.hpp"

#include "l1t/model.hpp"

#include <algorithm>
#include <array>
#include <climits>
#include <cstdint>
#include <cstdlib>
#include <deque>
#include <functional>
#include <string>

namespace toptb {

// ============================================================================
// Bit recovery
// ============================================================================
// Every output edge lies on the reference UI grid, so a lane's bits are
// recovered from its edge times alone. The grid is anchored on the first
// edge of any lane, and an edge more than a fifth of a UI off the grid is
// reported, because a healthy transmit clock never produces one.
class OutputLanes {
public:
    struct Frame {
        int group = 0;
        int64_t start_ui = 0;   // grid index of frame bit 0
        Time start = 0;
        l1t::OutputFrame bits;
    };

    using FrameSink = std::function<void(const Frame &)>;
    using FaultSink = std::function<void(const std::string &)>;

    OutputLanes(FrameSink frame_sink, FaultSink fault_sink)
        : frame_sink_(std::move(frame_sink)), fault_sink_(std::move(fault_sink)) {}

    void sample(Time time, uint8_t pins) {
        const uint8_t changed = pins ^ pins_;
        if (!changed) {
            if (anchored_ && time >= next_settle_)
                settle(time);
            return;
        }
        if (!anchored_) {
            anchor_ = time;
            anchored_ = true;
        }
        const int64_t ui = nearest_ui(time - anchor_);
        if (std::llabs(time - anchor_ - ui_time(ui)) > ui_time(1) / 5)
            fault_sink_("output edge at " + std::to_string(time) + " ps is off the UI grid");

        for (int lane = 0; lane < kOutputLanes; ++lane)
            if (changed >> lane & 1)
                extend(lane, ui, pins_ >> lane & 1);
        pins_ = pins;
        for (int group = 0; group < 2; ++group)
            align(group);
    }

    Time grid_time(int64_t ui) const { return anchor_ + ui_time(ui); }

    // Bits are also made final once an edge at their UI would have shown,
    // because a lane held low after a frame has no edge to close it. The last
    // frame before a gap would otherwise reach the checks only when the next
    // frame starts, after its period had been resolved as missing.
    void settle(Time time) {
        next_settle_ = time + ui_time(4);
        const Time margin = ui_time(1) / 5 + ui_time(1);
        if (time - anchor_ < margin)
            return;
        const int64_t ui = (time - anchor_ - margin) * 7 / 12500;
        for (int lane = 0; lane < kOutputLanes; ++lane)
            extend(lane, ui, pins_ >> lane & 1);
        for (int group = 0; group < 2; ++group)
            align(group);
    }

private:
    struct Lane {
        int64_t first = 0;          // grid index of bits.front()
        int64_t known = 0;          // bits before this index are final
        std::deque<uint8_t> bits;
    };

    struct Group {
        bool locked = false;
        int64_t next = 0;           // start of the next frame, or search point
        int64_t last = -1;          // start of the last frame, -1 before the first
    };

    static constexpr uint8_t kSync[8] = {1, 0, 1, 1, 1, 1, 0, 0};

    void extend(int lane_index, int64_t ui, bool level) {
        Lane &lane = lanes_[lane_index];
        for (int64_t index = lane.known; index < ui; ++index)
            lane.bits.push_back(level);
        if (ui > lane.known)
            lane.known = ui;
    }

    bool bit(int lane_index, int64_t ui) const {
        const Lane &lane = lanes_[lane_index];
        return lane.bits[size_t(ui - lane.first)];
    }

    void align(int group_index) {
        Group &group = groups_[group_index];
        int64_t first = INT64_MIN;
        int64_t known = INT64_MAX;
        for (int lane = 4 * group_index; lane < 4 * group_index + 4; ++lane) {
            first = std::max(first, lanes_[lane].first);
            known = std::min(known, lanes_[lane].known);
        }
        if (group.next < first)
            group.next = first;

        for (;;) {
            if (!group.locked) {
                if (group.next + 8 > known)
                    break;
                if (sync_at(group_index, group.next))
                    group.locked = true;
                else
                    ++group.next;
                continue;
            }
            if (group.next + kFrameUi > known)
                break;
            // A frame may start late after a phase change but never before
            // the last bit of the one before, so the search for its sync
            // starts just after the sync of the last frame
            if (!sync_at(group_index, group.next)) {
                group.locked = false;
                group.next = group.last + 8;
                continue;
            }
            if (group.last >= 0 && group.next < group.last + kFrameUi)
                fault_sink_("output frame on pairs " + std::to_string(4 * group_index) + " to " +
                            std::to_string(4 * group_index + 3) + " starts at " +
                            std::to_string(grid_time(group.next)) + " ps, " +
                            std::to_string(group.last + kFrameUi - group.next) +
                            " UI before the end of the frame before");
            Frame frame;
            frame.group = group_index;
            frame.start_ui = group.next;
            frame.start = grid_time(group.next);
            for (int b = 0; b < l1t::kOutputFrameBits; ++b) {
                const int lane = 4 * group_index + (b % 16) / 4;
                frame.bits[b] = bit(lane, group.next + 4 * (b / 16) + b % 4);
            }
            group.last = group.next;
            group.next += kFrameUi;
            frame_sink_(frame);
        }

        // Bits before the search point are no longer needed, except those of
        // the last frame, which a resync searches again
        const int64_t keep = group.last >= 0 ? std::min(group.next, group.last + 8) : group.next;
        for (int lane = 4 * group_index; lane < 4 * group_index + 4; ++lane) {
            Lane &state = lanes_[lane];
            while (!state.bits.empty() && state.first < keep) {
                state.bits.pop_front();
                ++state.first;
            }
        }
    }

    bool sync_at(int group, int64_t ui) const {
        for (int lane = 4 * group; lane < 4 * group + 4; ++lane)
            for (int k = 0; k < 8; ++k)
                if (bit(lane, ui + k) != kSync[k])
                    return false;
        return true;
    }

    FrameSink frame_sink_;
    FaultSink fault_sink_;
    bool anchored_ = false;
    Time anchor_ = 0;
    uint8_t pins_ = 0;
    Time next_settle_ = 0;
    std::array<Lane, kOutputLanes> lanes_{};
    std::array<Group, 2> groups_{};
};

}  // namespace toptb
