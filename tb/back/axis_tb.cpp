// ============================================================================
// axis_tb.cpp : axis division and correction against the model
// ============================================================================
#include "Vaxis_tb_top.h"

#include "back_common.hpp"

#include <map>

namespace {

using namespace back;

constexpr int kRecordLimit = 4 * kEventCycles;
constexpr uint32_t kMaxSum = 72 * 16383;

// ============================================================================
// Edge sums
// ============================================================================
struct Work {
    std::string source;
    std::array<std::array<l1t::EngineJet, l1t::kJetsPerEngine>, l1t::kRegions> jets;
};

l1t::EngineJet edge_jet(uint32_t sum, Random &random) {
    l1t::EngineJet jet;
    jet.valid = true;
    jet.seed_slot = random.below(l1t::kSlots);
    jet.sum_pt = sum;

    // Weighted sums stay inside the slot ranges, eta -2,048 to 2,047 and u 0 to 607
    int64_t s = sum;
    int64_t low = -2048 * s, high = 2047 * s;
    switch (random.below(8)) {
    case 0:  jet.sum_eta = low; break;
    case 1:  jet.sum_eta = high; break;
    case 2:  jet.sum_eta = std::min(high, low + random.range(0, s)); break;
    case 3:  jet.sum_eta = std::max(low, high - random.range(0, s)); break;
    case 4:  jet.sum_eta = random.range(-s, s); break;
    case 5:  jet.sum_eta = random.range(-1, 1); break;
    default: jet.sum_eta = random.range(low, high); break;
    }

    int64_t top = 607 * s;
    static const int borders[] = {0, 183, 184, 423, 424, 607, 303, 304};
    switch (random.below(7)) {
    case 0:  jet.sum_u = 0; break;
    case 1:  jet.sum_u = uint32_t(top); break;
    case 2:  jet.sum_u = uint32_t(random.range(0, std::min<int64_t>(s, top))); break;
    case 3:  jet.sum_u = uint32_t(std::max<int64_t>(0, top - random.range(0, s))); break;
    case 4: {
        int64_t centre = borders[random.below(8)] * s + random.range(-s, s);
        jet.sum_u = uint32_t(std::max<int64_t>(0, std::min(top, centre)));
        break;
    }
    default: jet.sum_u = uint32_t(random.range(0, top)); break;
    }
    return jet;
}

std::vector<uint32_t> edge_sums() {
    std::vector<uint32_t> sums{1, 2, 3, 65535, 65536, 65537, kMaxSum, kMaxSum - 1, 1023, 1024};
    for (int n = 0; n <= 20; ++n) {
        uint32_t power = uint32_t(1) << n;
        for (uint32_t s : {power - 1, power, power + 1})
            if (s >= 1 && s <= kMaxSum) sums.push_back(s);
    }
    return sums;
}

// ============================================================================
// Testbench
// ============================================================================
struct Seeds {
    bool valid = false;
    uint64_t cycle = 0;
    int step = 0;
    std::array<int, l1t::kJetsPerEngine> group{}, index{};
};

struct Flight : FlightBase {
    int bank;
    std::array<l1t::EngineJets, l1t::kRegions> expect;
    std::array<int, l1t::kRegions> next_step{};
    std::array<bool, l1t::kRegions> done{};
};

class Bench : public EventBench<Vaxis_tb_top, Flight> {
public:
    Bench(const Options &options, VerilatedContext *context)
        : EventBench(options, context, 0xa515) {}

    void build_work();
    int run();

private:
    void drive_idle() override;
    void drive(uint64_t cycle) override;
    void write_table(int bank, int address, int value);
    void start_event(uint64_t cycle);
    void check(uint64_t cycle) override;
    void check_record(Flight &flight, int region, int jet, uint64_t bits);
    void assert_reset(uint64_t cycle) override;
    bool drained() const override { return EventBench::drained() && load_address_ >= 1024; }
    std::string describe(const Flight &flight) const override;

    std::vector<Work> work_;
    std::array<l1t::Settings, 2> banks_;
    std::array<l1t::Settings, 2> target_;   // tables of the first load
    int load_address_ = 0;
    std::vector<int> step_offset_;
    std::array<std::map<int, int>, 2> reset_writes_;
    struct LastWrite { int bank, address, old_value; };
    LastWrite last_write_{0, 0, 0};
    std::array<Seeds, l1t::kRegions> last_seeds_;   // seeds of the cycle before

    bool first_access_due_ = false;
    bool table_first_ = false;
    int bank_ = 0;
    long bank_one_ = 0, table_writes_ = 0;
    long invalid_jets_ = 0, valid_jets_ = 0, saturated_ = 0;
};

void Bench::build_work() {
    auto items = load_items(options_.inputs, options_.file_limit);
    l1t::Settings engine_settings;
    for (const auto &item : items) {
        EventJets event = event_jets(item.record, engine_settings);
        Work work;
        work.source = item.source + " event " + std::to_string(item.record.number);
        for (int r = 0; r < l1t::kRegions; ++r)
            for (int k = 0; k < l1t::kJetsPerEngine; ++k) work.jets[r][k] = event.engines[r].jets[k];
        work_.push_back(work);
    }

    // Every edge sum in every region, then random sums
    Random random(options_.seed);
    auto sums = edge_sums();
    std::size_t next = 0;
    int edge_events = int((sums.size() * 3 + 47) / 48);
    for (int e = 0; e < edge_events + options_.random_events; ++e) {
        Work work;
        work.source = (e < edge_events ? "edge " : "random ") + std::to_string(e);
        for (auto &region : work.jets)
            for (auto &jet : region) {
                uint32_t sum;
                if (e < edge_events)
                    sum = sums[next++ % sums.size()];
                else if (random.chance(30))
                    sum = sums[random.below(int(sums.size()))];
                else
                    sum = uint32_t(random.range(1, random.chance(50) ? 4000 : kMaxSum));
                jet = edge_jet(sum, random);
                if (e >= edge_events && random.chance(10)) jet = l1t::EngineJet{};
            }
        work_.push_back(work);
    }
    std::printf("events: %zu from files, %d edge, %d random\n", items.size(), edge_events,
                options_.random_events);
    for (int w = 0; w < int(work_.size()); ++w) queue_.push_back(w);
}

std::string Bench::describe(const Flight &flight) const {
    char text[200];
    std::snprintf(text, sizeof text, "%s bank %d start %llu", work_[flight.work].source.c_str(),
                  flight.bank, (unsigned long long)flight.start);
    return text;
}

// ----------------------------------------------------------------------------
// Drive
// ----------------------------------------------------------------------------
void Bench::drive_idle() {
    top_->jets_valid = 0;
    top_->table_write = 0;
    top_->event_bank = random_.below(2);
    top_->table_bank = random_.below(2);
    top_->table_address = random_.below(512);
    top_->table_data = random_.below(4096);
}

void Bench::write_table(int bank, int address, int value) {
    top_->table_write = 1;
    top_->table_bank = bank;
    top_->table_address = address;
    top_->table_data = value;
    last_write_ = {bank, address, banks_[bank].correction[address]};
    banks_[bank].correction[address] = uint16_t(value);
    reset_writes_[bank].erase(address);
    ++table_writes_;
}

void Bench::start_event(uint64_t cycle) {
    int w = take_work();

    // Banks alternate, with runs on one bank
    if (random_.chance(60)) bank_ ^= 1;

    Flight flight;
    flight.work = w;
    flight.start = cycle;
    flight.bank = bank_;
    for (int r = 0; r < l1t::kRegions; ++r)
        for (int k = 0; k < l1t::kJetsPerEngine; ++k) {
            const l1t::EngineJet &jet = work_[w].jets[r][k];
            put_engine_jet(top_->jets, (r * l1t::kJetsPerEngine + k) * kEngineJetBits, jet);
            flight.expect[r][k] = l1t::axis_correct(r, jet, banks_[bank_]);
            saturated_ += flight.expect[r][k].pt == 65535;
        }
    top_->jets_valid = 1;
    top_->event_bank = bank_;
    bank_one_ += bank_;
    flights_.push_back(flight);
}

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
void Bench::check_record(Flight &flight, int region, int jet, uint64_t bits) {
    const l1t::JetRecord &want = flight.expect[region][jet];
    l1t::JetRecord got = unpack_record(bits, region);
    auto report = [&](const char *field, long long rtl, long long model) {
        if (!flight.failed) std::printf("FAIL mismatch: %s\n", describe(flight).c_str());
        std::printf("  region %d jet %d %s: rtl %lld model %lld\n", region, jet + 1, field, rtl,
                    model);
        flight.failed = true;
    };

    if (got.valid != want.valid) report("valid", got.valid, want.valid);
    if (!want.valid) {
        ++invalid_jets_;
        return;
    }
    ++valid_jets_;
    tally_.compared += 5;
    if (got.pt != want.pt) {
        report("pt", got.pt, want.pt);
        int eta_bin = std::min(std::abs(int(want.eta)) >> 7, 15);
        int address = 32 * eta_bin + std::min(want.raw_pt >> 6, 31);
        auto driven = reset_writes_[flight.bank].find(address);
        if (driven != reset_writes_[flight.bank].end())
            std::printf("  table bank %d entry %d was driven with %d during a reset\n", flight.bank,
                        address, driven->second);
    }
    if (got.eta != want.eta) report("eta", got.eta, want.eta);
    if (got.phi != want.phi) report("phi", got.phi, want.phi);
    if (got.seed_group != want.seed_group) report("seed group", got.seed_group, want.seed_group);
    if (got.seed_index != want.seed_index) report("seed index", got.seed_index, want.seed_index);
}

void Bench::check(uint64_t cycle) {
    const int record_bits = kRecordBits;
    for (int r = 0; r < l1t::kRegions; ++r) {
        bool valid = (top_->records_valid >> r) & 1;
        Seeds seeds;
        seeds.valid = (top_->seeds_valid >> r) & 1;
        seeds.cycle = cycle;
        seeds.step = int(get_bits(top_->seeds_step, 8 * r, 8));
        for (int lane = 0; lane < lanes_; ++lane) {
            seeds.group[lane] = int(get_bits(top_->seed_group, 2 * (r * lanes_ + lane), 2));
            seeds.index[lane] = int(get_bits(top_->seed_index, 5 * (r * lanes_ + lane), 5));
        }
        if (seeds.valid && in_reset_ && reset_edges_ > 0) {
            std::printf("FAIL seeds_valid in reset, region %d cycle %llu\n", r,
                        (unsigned long long)cycle);
            ++tally_.failed;
        }
        const Seeds sent = last_seeds_[r];
        last_seeds_[r] = seeds;
        if (in_reset_) {
            if (valid && reset_edges_ > 0) {
                std::printf("FAIL records_valid in reset, region %d cycle %llu\n", r,
                            (unsigned long long)cycle);
                ++tally_.failed;
            }
            continue;
        }

        // The oldest event that this region has not finished
        Flight *flight = oldest([r](const Flight &f) { return !f.done[r]; });

        if (!valid) {
            if (flight && long(cycle - flight->start) > kRecordLimit) {
                std::printf("FAIL no records from region %d: %s\n", r, describe(*flight).c_str());
                flight->failed = true;
                flight->done[r] = true;
            }
            continue;
        }
        if (!flight) {
            std::printf("FAIL records_valid with no event in flight, region %d cycle %llu\n", r,
                        (unsigned long long)cycle);
            ++tally_.failed;
            continue;
        }

        int step = int(get_bits(top_->records_step, 8 * r, 8));
        long offset = long(cycle - flight->start);
        int expected_step = flight->next_step[r];
        if (step != expected_step) {
            std::printf("FAIL region %d step %d, expected %d: %s\n", r, step, expected_step,
                        describe(*flight).c_str());
            flight->failed = true;
        }
        if (step_offset_[expected_step] < 0) {
            step_offset_[expected_step] = offset;
            std::printf("LATENCY step %d: records_valid %ld cycles after jets_valid\n",
                        expected_step, offset);
        } else if (step_offset_[expected_step] != offset) {
            std::printf("FAIL region %d step %d after %ld cycles, expected %ld: %s\n", r,
                        expected_step, offset, long(step_offset_[expected_step]),
                        describe(*flight).c_str());
            flight->failed = true;
        }

        for (int lane = 0; lane < lanes_; ++lane) {
            int jet = expected_step * lanes_ + lane;
            uint64_t bits = get_bits(top_->records, (r * lanes_ + lane) * record_bits, record_bits);
            check_record(*flight, r, jet, bits);
        }

        // Seeds of this step, sent one cycle ahead of the records
        if (!sent.valid || sent.cycle + 1 != cycle || sent.step != expected_step) {
            std::printf("FAIL region %d step %d: seeds not sent in the cycle before: %s\n", r,
                        expected_step, describe(*flight).c_str());
            flight->failed = true;
        } else {
            for (int lane = 0; lane < lanes_; ++lane) {
                const l1t::EngineJet &jet = work_[flight->work].jets[r][expected_step * lanes_ + lane];
                if (!jet.valid) continue;
                tally_.compared += 2;
                if (sent.group[lane] != jet.seed_slot / l1t::kWords ||
                    sent.index[lane] != jet.seed_slot % l1t::kWords) {
                    std::printf("FAIL region %d jet %d seed: rtl group %d index %d, seed slot %d: %s\n",
                                r, expected_step * lanes_ + lane + 1, sent.group[lane],
                                sent.index[lane], jet.seed_slot, describe(*flight).c_str());
                    flight->failed = true;
                }
            }
        }
        if (++flight->next_step[r] == steps_) flight->done[r] = true;
    }

    retire([](const Flight &f) {
        bool done = true;
        for (bool d : f.done) done &= d;
        return done;
    });
}

// ----------------------------------------------------------------------------
// Reset in mid-traffic
// ----------------------------------------------------------------------------
void Bench::assert_reset(uint64_t cycle) {
    // A write driven in this cycle meets the reset at the clock edge, so the
    // unit refuses it and the reference must not keep it either.
    if (top_->table_write) {
        banks_[last_write_.bank].correction[last_write_.address] = uint16_t(last_write_.old_value);
        reset_writes_[last_write_.bank][last_write_.address] = top_->table_data;
        --table_writes_;
    }
    EventBench::assert_reset(cycle);
}

// ----------------------------------------------------------------------------
// Schedule and run
// ----------------------------------------------------------------------------
void Bench::drive(uint64_t cycle) {
    drive_idle();
    if (in_reset_ && cycle == release_) {
        top_->reset = 0;
        in_reset_ = false;
        first_access_due_ = resets_ > 0;
        table_first_ = first_access_due_ && random_.chance(30);
        next_start_ = table_first_ ? cycle + 1 : cycle;
        next_reset_ = kNever;
        if (load_address_ >= 1024 && resets_ < 200)
            next_reset_ = cycle + kEventCycles * random_.range(3, 25) + random_.below(kEventCycles);
    }

    bool started = false;
    if (in_reset_) {
        // Traffic that a port in reset must refuse
        top_->jets_valid = random_.chance(30);
        top_->table_write = random_.chance(30);
        if (top_->table_write)
            reset_writes_[top_->table_bank][top_->table_address] = top_->table_data;
    } else if (load_address_ < 1024) {
        int bank = load_address_ / 512, address = load_address_ % 512;
        write_table(bank, address, target_[bank].correction[address]);
        ++load_address_;
        if (load_address_ == 1024) {
            next_start_ = cycle + 1;
            next_reset_ = cycle + kEventCycles * random_.range(3, 25);
        }
    } else if (table_first_) {
        // A table write in the first cycle after the reset, the event one cycle later
        write_table(random_.below(2), random_.below(512), int(random_.range(256, 3000)));
        table_first_ = false;
        ++first_after_reset_;
    } else if (cycle == next_start_ && !queue_.empty()) {
        if (first_access_due_) ++first_after_reset_;
        first_access_due_ = false;
        start_event(cycle);
        started = true;
    } else if (cycle + 2 < next_start_ && random_.chance(25)) {
        // Rewrite an entry of a bank that no event in flight holds
        int bank = random_.below(2);
        bool held = false;
        for (const auto &flight : flights_) held |= flight.bank == bank;
        if (!held) {
            int address = random_.below(512);
            int value = random_.chance(10) ? (random_.chance(50) ? 0 : 4095)
                                           : int(random_.range(256, 3000));
            write_table(bank, address, value);
        }
    }
    schedule_start(cycle, started);
}

int Bench::run() {
    if (!read_lanes()) return 1;
    step_offset_.assign(steps_, -1);
    std::printf("axis_correct: %d lanes, %d steps per event\n", lanes_, steps_);

    // Both banks get their own table, written after the first reset
    for (int bank = 0; bank < 2; ++bank) {
        banks_[bank] = l1t::Settings{};
        draw_correction(banks_[bank], random_, bank);
    }
    target_ = banks_;
    banks_[0] = banks_[1] = l1t::Settings{};

    release_ = 4;
    run_cycles(2 * kRecordLimit, 50000000);
    close();

    std::printf("%ld resets, %ld first accesses after a reset, %ld events on bank 1, %ld table writes\n",
                resets_, first_after_reset_, bank_one_, table_writes_);
    std::printf("%ld valid and %ld null jet records, %ld with pt saturated\n", valid_jets_,
                invalid_jets_, saturated_);
    return verdict("axis_correct");
}

}  // namespace

int main(int argc, char **argv) {
    return run_bench<Bench>(argc, argv, "axis_tb", parse_options(argc, argv, "axis_tb"));
}
