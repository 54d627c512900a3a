// ============================================================================
// host_tb.cpp : Ethernet register host testbench
// ============================================================================
#include "Veth_host.h"
#include "Veth_host___024root.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#include "bus_target.hpp"
#include "ethernet.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

using namespace host_tb;

namespace {

constexpr uint64_t kNs = 1000, kUs = 1000000;

// ============================================================================
// Failures of the running test
// ============================================================================
struct Failures {
    std::vector<std::string> messages;
    void add(const std::string &message) {
        if (messages.size() < 20)
            messages.push_back(message);
    }
};

Failures *current = nullptr;

void check(bool condition, const std::string &message) {
    if (!condition && current)
        current->add(message);
}

std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char *pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

// ============================================================================
// Simulation of the host with both clocks, the wire and the bus target
// ============================================================================
struct Symbol {
    uint8_t data = 0;
    uint8_t ctl  = 0;   // bit 0 data valid, bit 1 valid xor error
};

struct Received {
    uint64_t   time = 0;
    uint64_t   first_cycle = 0, last_cycle = 0;   // eth_tx cycles of the first and last byte
    BoardFrame frame;
};

struct LoggedAccess {
    Access   access;
    uint64_t cycle = 0;
};

class Bench {
public:
    Registers registers;                 // the attached target
    std::vector<LoggedAccess> log;       // accesses completed on the bus
    std::deque<Received> responses, replies;
    int      wait_min = 0, wait_max = 0; // target wait states per access
    int      cut_frames = 0;             // frames cut short by an eth_tx reset
    int      overlapped_starts = 0;      // transmitter started while busy
    uint64_t first_overlap_cycle = 0;
    uint64_t tx_cycle = 0, rx_cycle = 0;
    uint64_t now = 0;

    Bench(VerilatedContext *context, uint64_t seed) : top_(new Veth_host(context)), random_(seed) {
        top_->eth_rx_clk = 0;
        top_->eth_tx_clk = 0;
        top_->eth_rx_reset = 1;
        top_->eth_tx_reset = 1;
        top_->eval();
    }

    ~Bench() {
        top_->final();
#if VM_TRACE
        if (trace_)
            trace_->close();
#endif
    }

#if VM_TRACE
    void trace(const char *path) {
        Verilated::traceEverOn(true);
        trace_.reset(new VerilatedVcdC);
        top_->trace(trace_.get(), 99);
        trace_->open(path);
    }
#endif

    std::mt19937_64 &random() { return random_; }

    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

    // Clock periods in ps, eth_tx slightly off the receive clock
    void set_clocks(uint64_t rx_period, uint64_t tx_period) {
        rx_period_ = rx_period;
        tx_period_ = tx_period;
    }

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Asserted at once, released just after a rising edge of its own clock
    void assert_rx_reset() {
        top_->eth_rx_reset = 1;
        rx_release_ = false;
        top_->eval();
    }
    void assert_tx_reset() {
        top_->eth_tx_reset = 1;
        tx_release_ = false;
        if (tx_in_frame_)
            tx_frame_cut_ = true;
        top_->eval();
    }
    void release_rx_reset() { rx_release_ = true; }
    void release_tx_reset() { tx_release_ = true; }
    bool rx_in_reset() const { return top_->eth_rx_reset; }
    bool frame_active() const { return top_->rootp->eth_host__DOT__frame_active; }
    bool tx_in_reset() const { return top_->eth_tx_reset; }

    // Board reset: both domains, then the attached target and the bench state
    void board_reset() {
        assert_rx_reset();
        assert_tx_reset();
        rx_queue_.clear();
        run_for(200 * kNs);
        registers.reset();
        log.clear();
        responses.clear();
        replies.clear();
        release_rx_reset();
        release_tx_reset();
        run_until([&] { return !rx_in_reset() && !tx_in_reset(); }, kUs);
        run_for(100 * kNs);
    }

    // ------------------------------------------------------------------------
    // Wire into the board
    // ------------------------------------------------------------------------
    // A frame follows the previous one after the minimum gap
    void send(const Bytes &wire, int error_at = -1) {
        int idle = rx_queue_.empty() ? std::max(0, kMinGap - rx_idle_run_) : kMinGap;
        for (int i = 0; i < idle; ++i)
            rx_queue_.push_back(Symbol{});
        for (size_t i = 0; i < wire.size(); ++i)
            rx_queue_.push_back(Symbol{wire[i], uint8_t(int(i) == error_at ? 0x1 : 0x3)});
    }

    void send_gap(int cycles) { rx_queue_.insert(rx_queue_.end(), size_t(cycles), Symbol{}); }

    bool wire_busy() const { return !rx_queue_.empty(); }
    size_t wire_left() const { return rx_queue_.size(); }

    // Release eth_rx from reset and put the first byte of the queue on the
    // inputs in the first cycle after the release
    void release_rx_with_frame(const Bytes &wire) {
        rx_queue_.clear();
        for (uint8_t byte : wire)
            rx_queue_.push_back(Symbol{byte, 0x3});
        rx_idle_run_ = kMinGap;
        release_rx_reset();
        rx_hold_queue_ = true;
    }

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------
    void step() {
        uint64_t time = std::min(next_rx_, next_tx_);
        now = time;
        bool rx = next_rx_ == time, tx = next_tx_ == time;
        if (tx)
            check_transmit_start();
        if (rx)
            top_->eth_rx_clk = 1;
        if (tx)
            top_->eth_tx_clk = 1;
        top_->eval();
        top_->eth_rx_clk = 0;
        top_->eth_tx_clk = 0;
        top_->eval();
        if (rx)
            after_rx_edge();
        if (tx)
            after_tx_edge();
        top_->eval();
#if VM_TRACE
        if (trace_)
            trace_->dump(now);
#endif
        if (rx)
            next_rx_ += rx_period_;
        if (tx)
            next_tx_ += tx_period_;
    }

    void run_for(uint64_t duration) {
        uint64_t end = now + duration;
        while (now < end)
            step();
    }

    bool run_until(const std::function<bool()> &done, uint64_t limit) {
        uint64_t end = now + limit;
        while (!done()) {
            if (now >= end)
                return false;
            step();
        }
        return true;
    }

    // First eth_tx cycle with a bus request after the last tx reset release
    int64_t first_request_cycle() const { return first_request_after_release_; }
    uint64_t tx_release_cycle() const { return tx_release_cycle_; }

private:
    std::unique_ptr<Veth_host> top_;
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
#endif
    std::mt19937_64 random_;
    uint64_t rx_period_ = 8000, tx_period_ = 8000;
    uint64_t next_rx_ = 3000, next_tx_ = 5000;

    std::deque<Symbol> rx_queue_;
    int  rx_idle_run_ = 100;
    bool rx_release_ = false, tx_release_ = false, rx_hold_queue_ = false;

    bool     tx_in_frame_ = false, tx_frame_cut_ = false;
    Bytes    tx_bytes_;
    uint64_t tx_frame_first_cycle_ = 0;
    int      tx_idle_run_ = 100;
    bool     tx_seen_frame_ = false;
    bool     tx_reset_seen_edge_ = false;

    bool     access_active_ = false, access_done_ = false;
    Access   access_;
    int      access_wait_ = 0;
    int64_t  first_request_after_release_ = -1;
    uint64_t tx_release_cycle_ = 0;

    void after_rx_edge() {
        ++rx_cycle;
        bool released_now = false;
        if (rx_release_ && top_->eth_rx_reset) {
            top_->eth_rx_reset = 0;
            rx_release_ = false;
            released_now = true;
        }
        // Inputs change after the edge, as the DDR registers do. The PHY
        // goes on sending while eth_rx is in reset.
        if (rx_hold_queue_ && !released_now && top_->eth_rx_reset) {
            top_->rgmii_rx_data = 0;
            top_->rgmii_rx_ctl_ddr = 0;
            return;
        }
        rx_hold_queue_ = false;
        Symbol symbol;
        if (!rx_queue_.empty()) {
            symbol = rx_queue_.front();
            rx_queue_.pop_front();
        }
        rx_idle_run_ = (symbol.ctl & 1) ? 0 : rx_idle_run_ + 1;
        top_->rgmii_rx_data = symbol.data;
        top_->rgmii_rx_ctl_ddr = symbol.ctl;
    }

    void after_tx_edge() {
        ++tx_cycle;

        // Bus access that completed at this edge
        if (access_active_ && access_done_) {
            registers.access(access_, true);
            log.push_back(LoggedAccess{access_, tx_cycle});
            access_active_ = false;
        }

        bool in_reset = top_->eth_tx_reset;
        if (tx_release_ && in_reset) {
            top_->eth_tx_reset = 0;
            tx_release_ = false;
            tx_release_cycle_ = tx_cycle;
            first_request_after_release_ = -1;
        }

        // Nothing may leave the host while eth_tx has been in reset for an edge
        if (in_reset && tx_reset_seen_edge_) {
            check(!top_->bus_request, format("bus request while eth_tx is in reset (cycle %" PRIu64 ")", tx_cycle));
            check(top_->rgmii_tx_ctl_ddr == 0, "transmit enable while eth_tx is in reset");
        }
        tx_reset_seen_edge_ = in_reset;

        monitor_transmit(in_reset);
        drive_target();
    }

    // ------------------------------------------------------------------------
    // Transmit side
    // ------------------------------------------------------------------------
    void monitor_transmit(bool in_reset) {
        unsigned ctl = top_->rgmii_tx_ctl_ddr;
        if (ctl == 3) {
            if (!tx_in_frame_) {
                if (tx_seen_frame_)
                    check(tx_idle_run_ >= kMinGap,
                          format("inter-frame gap of %d cycles, below %d", tx_idle_run_, kMinGap));
                tx_in_frame_ = true;
                tx_frame_cut_ = in_reset;
                tx_bytes_.clear();
                tx_frame_first_cycle_ = tx_cycle;
            }
            tx_bytes_.push_back(top_->rgmii_tx_data);
            tx_idle_run_ = 0;
            return;
        }
        check(ctl == 0, format("transmit control 0x%x (error or half cycle)", ctl));
        ++tx_idle_run_;
        if (!tx_in_frame_)
            return;
        tx_in_frame_ = false;
        tx_seen_frame_ = true;
        if (tx_frame_cut_ || in_reset) {
            ++cut_frames;
            return;
        }
        Received received;
        received.time = now;
        received.first_cycle = tx_frame_first_cycle_;
        received.last_cycle = tx_cycle - 1;
        std::string why;
        if (!parse_board_frame(tx_bytes_, received.frame, why)) {
            check(false, "transmitted frame: " + why);
            return;
        }
        (received.frame.arp ? replies : responses).push_back(received);
    }

    // Start of a frame in the eth_tx cycle that the coming edge ends. The
    // transmitter holds one frame, so a start while frame_active is high or
    // two starts at once would lose or retype a frame.
    void check_transmit_start() {
        if (top_->eth_tx_reset)
            return;
        const auto *root = top_->rootp;
        bool response = root->eth_host__DOT__start_response, arp = root->eth_host__DOT__start_arp;
        if ((response || arp) && (root->eth_host__DOT__frame_active || (response && arp))) {
            if (overlapped_starts++ == 0)
                first_overlap_cycle = tx_cycle;
        }
    }

    // ------------------------------------------------------------------------
    // Register bus target
    // ------------------------------------------------------------------------
    // An access is held from its request until the edge that ends a cycle
    // with bus_done, and the next may start in the cycle after.
    void drive_target() {
        bool request = top_->bus_request;
        Access now_access{bool(top_->bus_write), uint32_t(top_->bus_address), uint32_t(top_->bus_write_data)};

        if (request && first_request_after_release_ < 0)
            first_request_after_release_ = int64_t(tx_cycle);

        if (!request) {
            access_active_ = false;
        } else if (!access_active_) {
            access_active_ = true;
            access_ = now_access;
            access_wait_ = wait_max > 0 ? std::uniform_int_distribution<int>(wait_min, wait_max)(random_) : 0;
        } else {
            check(now_access.write == access_.write && now_access.address == access_.address &&
                      now_access.data == access_.data,
                  format("bus access changed before it completed (address 0x%x to 0x%x)", access_.address,
                         now_access.address));
        }

        bool claim = request && registers.claims(access_.address);
        Result result;
        bool done = false;
        if (request && claim) {
            done = access_wait_ == 0;
            if (access_wait_ > 0)
                --access_wait_;
            result = registers.access(access_, false);
        } else if (request) {
            done = true;
        }
        access_done_ = request && done;

        top_->target_claim = claim;
        top_->target_done = claim && done;
        top_->target_status = uint8_t(claim ? result.status : 0);
        top_->target_read_data = claim ? result.data : 0xDEADBEEFU;
    }
};

// ============================================================================
// Host side
// ============================================================================
const Endpoint kHost{0x0A1B2C3D4E5FULL, 0xC0A80105U, 40123};

struct Request {
    uint16_t identifier = 0;
    std::vector<Access> accesses;
};

Bytes request_wire(const Request &request, const Endpoint &host = kHost) {
    RequestFrame frame;
    frame.source_mac = host.mac;
    frame.source_ip = host.ip;
    frame.source_port = host.port;
    frame.identifier = request.identifier;
    frame.accesses = request.accesses;
    return on_wire(request_body(frame));
}

std::string describe(const std::vector<Result> &results) {
    std::string text;
    for (size_t i = 0; i < results.size() && i < 6; ++i)
        text += format(" %s/0x%x", status_name(results[i].status), results[i].data);
    if (results.size() > 6)
        text += " ...";
    return text;
}

void check_response(const Received &received, uint16_t identifier, const std::vector<Result> &expected,
                    const Endpoint &host = kHost) {
    const BoardFrame &frame = received.frame;
    check(frame.identifier == identifier,
          format("response identifier %u, expected %u", frame.identifier, identifier));
    check(frame.destination.mac == host.mac && frame.destination.ip == host.ip &&
              frame.destination.port == host.port,
          format("response %u sent to %012" PRIx64 " %08x:%u", frame.identifier, frame.destination.mac,
                 frame.destination.ip, frame.destination.port));
    check(frame.results == expected, format("response %u results%s, expected%s", frame.identifier,
                                            describe(frame.results).c_str(), describe(expected).c_str()));
}

std::vector<Result> expected_results(Registers &reference, const std::vector<Access> &accesses) {
    std::vector<Result> results;
    for (const Access &access : accesses)
        results.push_back(expected_access(reference, access));
    return results;
}

bool wait_response(Bench &bench, uint64_t limit) {
    return bench.run_until([&] { return !bench.responses.empty(); }, limit);
}

Received take_response(Bench &bench) {
    Received received = bench.responses.front();
    bench.responses.pop_front();
    return received;
}

// Sends a request and checks its one response against the reference
void exchange(Bench &bench, Registers &reference, const Request &request, const Endpoint &host = kHost) {
    std::vector<Result> expected = expected_results(reference, request.accesses);
    bench.send(request_wire(request, host));
    if (!wait_response(bench, 200 * kUs)) {
        check(false, format("no response to request %u", request.identifier));
        return;
    }
    check_response(take_response(bench), request.identifier, expected, host);
}

void expect_silence(Bench &bench, uint64_t duration, const char *what) {
    bench.run_for(duration);
    check(bench.responses.empty() && bench.replies.empty(), format("a frame answered %s", what));
    bench.responses.clear();
    bench.replies.clear();
}

void check_log(const Bench &bench, const std::vector<Access> &expected, const char *what) {
    bool same = bench.log.size() == expected.size();
    for (size_t i = 0; same && i < expected.size(); ++i) {
        const Access &a = bench.log[i].access, &b = expected[i];
        same = a.write == b.write && a.address == b.address && (!a.write || a.data == b.data);
    }
    check(same, format("%s: bus carried %zu accesses, expected %zu", what, bench.log.size(), expected.size()));
}

Access read(uint32_t address) { return Access{false, address, 0}; }
Access write(uint32_t address, uint32_t data) { return Access{true, address, data}; }

// ============================================================================
// Test inputs of tests/cases/host
// ============================================================================
struct ScriptLine {
    enum Kind { kSend, kExpect, kSilence } kind = kSend;
    uint16_t identifier = 0;
    std::vector<Access> accesses;
    std::vector<Result> results;
    std::vector<bool> compare;
    uint64_t microseconds = 0;
    int line = 0;
};

uint32_t parse_number(const std::string &text) {
    return uint32_t(std::stoul(text, nullptr, text.rfind("0x", 0) == 0 ? 16 : 10));
}

bool read_script(const std::string &path, std::vector<ScriptLine> &script, std::string &error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot read " + path;
        return false;
    }
    std::string text;
    int number = 0;
    bool header = false;
    while (std::getline(file, text)) {
        ++number;
        if (text.empty() || text[0] == '#')
            continue;
        std::istringstream words(text);
        std::vector<std::string> fields;
        for (std::string word; words >> word;)
            fields.push_back(word);
        if (fields.empty())
            continue;
        if (!header) {
            if (fields.size() != 2 || fields[0] != "host-test" || fields[1] != "1") {
                error = path + ": first line must be 'host-test 1'";
                return false;
            }
            header = true;
            continue;
        }
        int copies = 1;
        if (fields.back().size() > 1 && fields.back()[0] == '*') {
            copies = int(parse_number(fields.back().substr(1)));
            fields.pop_back();
        }
        const std::string &word = fields[0];
        bool indented = text[0] == ' ';
        try {
            if (!indented && word == "send" && fields.size() == 2) {
                script.emplace_back();
                script.back().kind = ScriptLine::kSend;
                script.back().identifier = uint16_t(parse_number(fields[1]));
            } else if (!indented && word == "expect" && fields.size() == 2) {
                script.emplace_back();
                script.back().kind = ScriptLine::kExpect;
                script.back().identifier = uint16_t(parse_number(fields[1]));
            } else if (!indented && word == "silence" && fields.size() == 2) {
                script.emplace_back();
                script.back().kind = ScriptLine::kSilence;
                script.back().microseconds = parse_number(fields[1]);
            } else if (indented && !script.empty() && script.back().kind == ScriptLine::kSend &&
                       (word == "read" || word == "write")) {
                Access access{word == "write", parse_number(fields.at(1)),
                              word == "write" ? parse_number(fields.at(2)) : 0};
                script.back().accesses.insert(script.back().accesses.end(), size_t(copies), access);
            } else if (indented && !script.empty() && script.back().kind == ScriptLine::kExpect) {
                static const std::map<std::string, int> names = {
                    {"ok", kOk}, {"reset", kReset}, {"busy", kBusy}, {"address", kAddress}, {"read_only", kReadOnly}};
                if (!names.count(word))
                    throw std::invalid_argument(word);
                Result result{names.at(word), fields.size() > 1 ? parse_number(fields[1]) : 0};
                script.back().results.insert(script.back().results.end(), size_t(copies), result);
                script.back().compare.insert(script.back().compare.end(), size_t(copies), fields.size() > 1);
            } else {
                throw std::invalid_argument(text);
            }
        } catch (const std::exception &) {
            error = format("%s:%d: cannot read '%s'", path.c_str(), number, text.c_str());
            return false;
        }
        script.back().line = number;
    }
    if (!header) {
        error = path + ": empty";
        return false;
    }
    return true;
}

void run_script(Bench &bench, const std::vector<ScriptLine> &script) {
    bench.board_reset();
    std::map<uint16_t, std::vector<std::vector<Access>>> sent;
    bool after_send = false;

    // The data word must be zero where every request sent with the
    // identifier writes, since any of them may be the one carried out
    auto all_write = [&](uint16_t identifier, size_t index) {
        bool any = false;
        for (const std::vector<Access> &accesses : sent[identifier]) {
            if (index >= accesses.size() || !accesses[index].write)
                return false;
            any = true;
        }
        return any;
    };

    auto take = [&](const ScriptLine &line) {
        if (!wait_response(bench, 1000 * kUs)) {
            check(false, format("line %d: no response %u within 1 ms", line.line, line.identifier));
            return;
        }
        Received received = take_response(bench);
        const BoardFrame &frame = received.frame;
        check(frame.identifier == line.identifier,
              format("line %d: response %u, expected %u", line.line, frame.identifier, line.identifier));
        check(frame.destination.mac == kHost.mac && frame.destination.ip == kHost.ip &&
                  frame.destination.port == kHost.port,
              format("line %d: response sent to another address", line.line));
        check(frame.results.size() == line.results.size(),
              format("line %d: %zu results, expected %zu", line.line, frame.results.size(), line.results.size()));
        for (size_t i = 0; i < frame.results.size() && i < line.results.size(); ++i) {
            const Result &got = frame.results[i], &want = line.results[i];
            check(got.status == want.status && (!line.compare[i] || got.data == want.data),
                  format("line %d: result %zu is %s 0x%x, expected %s 0x%x", line.line, i, status_name(got.status),
                         got.data, status_name(want.status), want.data));
            if (got.status != kOk || all_write(frame.identifier, i))
                check(got.data == 0, format("line %d: result %zu carries data 0x%x", line.line, i, got.data));
        }
    };

    for (const ScriptLine &line : script) {
        switch (line.kind) {
        case ScriptLine::kSend: {
            sent[line.identifier].push_back(line.accesses);
            if (!after_send)
                bench.run_until([&] { return !bench.wire_busy(); }, 1000 * kUs);
            bench.send(request_wire(Request{line.identifier, line.accesses}));
            after_send = true;
            break;
        }
        case ScriptLine::kExpect:
            after_send = false;
            take(line);
            break;
        case ScriptLine::kSilence:
            after_send = false;
            bench.run_for(line.microseconds * kUs);
            check(bench.responses.empty(), format("line %d: response %u during silence", line.line,
                                                  bench.responses.empty() ? 0 : bench.responses.front().frame.identifier));
            bench.responses.clear();
            break;
        }
    }
    check(bench.responses.empty() && bench.replies.empty(), "frames left after the last line");
}

// ============================================================================
// Tests
// ============================================================================
struct Options {
    int random_requests = 200;
    uint64_t seed = 1;
    std::vector<std::string> cases;
    std::string only;    // run the tests whose name starts with this
    std::string trace;   // VCD file, in a build with --trace
};

// Identity registers, addresses no target claims, sizes 1 and 64
void test_identity(Bench &bench) {
    bench.board_reset();
    Registers reference;
    exchange(bench, reference, Request{7, {read(0x0), read(0x4)}});
    exchange(bench, reference, Request{8, {write(0x0, 5), write(0x4, 9), read(0x0)}});
    exchange(bench, reference, Request{9, {read(0x2), read(0x7FFFFFFC), write(0x40000000, 1), read(0x1800)}});
    exchange(bench, reference, Request{10, {write(0x108, 0xFFFFFFFF), read(0x108), write(0x8, 1), read(0x8)}});
    Request full{11, {}};
    for (int i = 0; i < kMaxAccesses; ++i)
        full.accesses.push_back(i % 2 ? read(0x1000 + 4 * uint32_t(i / 2)) : write(0x1000 + 4 * uint32_t(i / 2), uint32_t(i * 37)));
    exchange(bench, reference, full);
    exchange(bench, reference, Request{12, {read(0x1000)}});
    check(bench.log.size() == 2 + 3 + 4 + 4 + 64 + 1, format("%zu accesses on the bus", bench.log.size()));
}

// Statuses that a target returns
void test_statuses(Bench &bench) {
    bench.board_reset();
    Registers reference;
    bench.wait_min = 0;
    bench.wait_max = 5;
    bench.registers.commit_busy = reference.commit_busy = true;
    exchange(bench, reference, Request{20, {write(0x100, 3), read(0x100), write(0x200, 5), read(0x200)}});
    bench.registers.commit_busy = reference.commit_busy = false;
    bench.registers.domain_in_reset = reference.domain_in_reset = true;
    exchange(bench, reference, Request{21, {read(0x100), write(0x104, 4), read(0x0), read(0x9000)}});
    bench.registers.domain_in_reset = reference.domain_in_reset = false;
    exchange(bench, reference, Request{22, {read(0x100), read(0x104), read(0x200)}});
    bench.wait_max = 0;
}

// ARP requests answered and ignored
void test_arp(Bench &bench) {
    bench.board_reset();
    ArpFrame request;
    request.source_mac = request.sender_mac = kHost.mac;
    request.sender_ip = kHost.ip;

    bench.send(on_wire(arp_body(request)));
    bool answered = bench.run_until([&] { return !bench.replies.empty(); }, 50 * kUs);
    check(answered, "no ARP reply to a broadcast request");
    if (answered) {
        const BoardFrame &reply = bench.replies.front().frame;
        check(reply.destination.mac == kHost.mac && reply.destination.ip == kHost.ip, "ARP reply addressed wrongly");
        bench.replies.clear();
    }

    ArpFrame unicast = request;
    unicast.destination_mac = kBoardMac;
    unicast.sender_ip = 0xC0A80177;
    bench.send(on_wire(arp_body(unicast)));
    answered = bench.run_until([&] { return !bench.replies.empty(); }, 50 * kUs);
    check(answered && bench.replies.front().frame.destination.ip == 0xC0A80177, "no ARP reply to a unicast request");
    bench.replies.clear();

    ArpFrame other = request;
    other.target_ip = 0xC0A8010B;
    bench.send(on_wire(arp_body(other)));
    ArpFrame reply_op = request;
    reply_op.operation = 2;
    bench.send(on_wire(arp_body(reply_op)));
    ArpFrame foreign = request;
    foreign.destination_mac = 0x024F4C315401ULL;
    bench.send(on_wire(arp_body(foreign)));
    bench.send(on_wire(arp_body(request), true));
    ArpFrame short_frame = request;
    short_frame.pad = false;
    bench.send(on_wire(arp_body(short_frame)));
    expect_silence(bench, 50 * kUs, "an ARP request that must be ignored");

    // An ARP reply and a response back to back
    Registers reference;
    bench.send(on_wire(arp_body(request)));
    exchange(bench, reference, Request{30, {read(0x4)}});
    check(bench.run_until([&] { return !bench.replies.empty(); }, 50 * kUs), "ARP reply lost beside a request");
    bench.replies.clear();

    // A repeat that reaches CHECK while an ARP reply is sent waits for it
    // and gets the stored response, since no response is being sent. The
    // long response holds the ARP reply back until the repeat is in.
    Request repeated{31, std::vector<Access>(10, read(0x0))};
    std::vector<Result> stored = expected_results(reference, repeated.accesses);
    bench.send(request_wire(repeated));
    bench.send(on_wire(arp_body(request)));
    bench.send(request_wire(Request{31, {read(0x0)}}));
    for (int i = 0; i < 2; ++i) {
        if (!wait_response(bench, 50 * kUs)) {
            check(false, format("response %d of 2 to request 31 missing", i + 1));
            break;
        }
        check_response(take_response(bench), 31, stored);
    }
    check(bench.run_until([&] { return !bench.replies.empty(); }, 50 * kUs), "ARP reply between the responses lost");
    bench.replies.clear();
}

// Every drop rule of section 4.1 and the frame checks, then a request that
// shows none of them was carried out
void test_drops(Bench &bench) {
    bench.board_reset();
    Registers reference;
    std::vector<Access> probe = {write(0x10C, 999)};

    auto base = [&]() {
        RequestFrame frame;
        frame.source_mac = kHost.mac;
        frame.source_ip = kHost.ip;
        frame.source_port = kHost.port;
        frame.identifier = 50;
        frame.accesses = probe;
        return frame;
    };
    std::vector<std::pair<const char *, std::function<void(RequestFrame &)>>> variants = {
        {"other MAC", [](RequestFrame &f) { f.destination_mac = 0x024F4C315401ULL; }},
        {"multicast MAC", [](RequestFrame &f) { f.destination_mac = 0x01005E000001ULL; }},
        {"EtherType", [](RequestFrame &f) { f.ethertype = 0x86DD; }},
        {"VLAN tag", [](RequestFrame &f) { f.vlan = true; }},
        {"IP version", [](RequestFrame &f) { f.version_ihl = 0x65; }},
        {"IHL", [](RequestFrame &f) { f.version_ihl = 0x46; }},
        {"header checksum", [](RequestFrame &f) { f.checksum_error = 1; }},
        {"more fragments", [](RequestFrame &f) { f.flags_fragment = 0x2000; }},
        {"fragment offset", [](RequestFrame &f) { f.flags_fragment = 0x0001; }},
        {"protocol", [](RequestFrame &f) { f.protocol = 6; }},
        {"destination IP", [](RequestFrame &f) { f.destination_ip = 0xC0A8010B; }},
        {"destination port", [](RequestFrame &f) { f.destination_port = 50001; }},
        {"magic", [](RequestFrame &f) { f.magic = 0x4C32; }},
        {"count 0", [](RequestFrame &f) { f.count = 0; }},
        {"count 65", [](RequestFrame &f) { f.count = 65; }},
        {"count 257", [](RequestFrame &f) { f.count = 257; }},
        {"count above accesses", [](RequestFrame &f) { f.count = 2; }},
        {"count below accesses", [](RequestFrame &f) { f.accesses.push_back(write(0x10C, 998)); f.count = 1; }},
        {"UDP length", [](RequestFrame &f) { f.udp_length_error = 8; }},
        {"IP length", [](RequestFrame &f) { f.ip_length_error = 8; }},
        {"payload 1 byte short", [](RequestFrame &f) { f.accesses.push_back(write(0x10C, 997)); f.drop_bytes = 1; f.pad = false; }},
        {"payload 3 bytes short", [](RequestFrame &f) { f.accesses.push_back(write(0x10C, 997)); f.drop_bytes = 3; f.pad = false; }},
        {"payload 4 bytes short", [](RequestFrame &f) { f.accesses.push_back(write(0x10C, 997)); f.drop_bytes = 4; f.pad = false; }},
        {"runt", [](RequestFrame &f) { f.pad = false; }},
        {"oversize", [](RequestFrame &f) { f.extra_bytes = 1500; }},
    };
    for (auto &variant : variants) {
        RequestFrame frame = base();
        variant.second(frame);
        bench.send(on_wire(request_body(frame)));
        expect_silence(bench, 40 * kUs, variant.first);
    }
    bench.send(on_wire(request_body(base()), true));
    expect_silence(bench, 40 * kUs, "FCS error");
    bench.send(request_wire(Request{50, probe}), 30);
    expect_silence(bench, 40 * kUs, "receive error");
    check_log(bench, {}, "dropped frames");

    exchange(bench, reference, Request{51, {read(0x10C)}});
    check_log(bench, {read(0x10C)}, "after the dropped frames");
}

// Frames that must be taken although they are unusual
void test_accepted(Bench &bench) {
    bench.board_reset();
    Registers reference;
    std::vector<std::pair<const char *, std::function<void(RequestFrame &)>>> variants = {
        {"broadcast MAC", [](RequestFrame &f) { f.destination_mac = 0xFFFFFFFFFFFFULL; }},
        {"padding after the datagram", [](RequestFrame &f) { f.extra_bytes = 30; }},
        {"UDP checksum", [](RequestFrame &f) { f.udp_checksum = true; }},
        {"no DF flag", [](RequestFrame &f) { f.flags_fragment = 0x0000; }},
        {"longest frame", [](RequestFrame &f) { f.extra_bytes = 1518 - 4 - 14 - 20 - 8 - 8 - 8 * int(f.accesses.size()); f.pad = false; }},
    };
    uint16_t identifier = 60;
    for (auto &variant : variants) {
        RequestFrame frame;
        frame.source_mac = kHost.mac;
        frame.source_ip = kHost.ip;
        frame.source_port = kHost.port;
        frame.identifier = identifier;
        frame.accesses = {write(0x10C, identifier), read(0x10C)};
        variant.second(frame);
        std::vector<Result> expected = expected_results(reference, frame.accesses);
        bench.send(on_wire(request_body(frame)));
        if (!wait_response(bench, 100 * kUs))
            check(false, format("no response with %s", variant.first));
        else
            check_response(take_response(bench), identifier, expected);
        ++identifier;
    }

    // Short preamble
    std::vector<Access> accesses = {read(0x10C)};
    std::vector<Result> expected = expected_results(reference, accesses);
    RequestFrame frame;
    frame.source_mac = kHost.mac;
    frame.source_ip = kHost.ip;
    frame.source_port = kHost.port;
    frame.identifier = identifier;
    frame.accesses = accesses;
    bench.send(on_wire(request_body(frame), false, 1));
    if (!wait_response(bench, 100 * kUs))
        check(false, "no response after a short preamble");
    else
        check_response(take_response(bench), identifier, expected);
}

// A repeat is answered at the address and port it came from
void test_repeat_address(Bench &bench) {
    bench.board_reset();
    Registers reference;
    Request request{70, {write(0x104, 77), read(0x104)}};
    std::vector<Result> expected = expected_results(reference, request.accesses);
    bench.send(request_wire(request));
    check(wait_response(bench, 100 * kUs), "no response");
    if (!bench.responses.empty())
        check_response(take_response(bench), 70, expected);
    Endpoint moved{0x0A1B2C3D4E60ULL, 0xC0A80106U, 40999};
    bench.send(request_wire(request, moved));
    check(wait_response(bench, 100 * kUs), "no response to the repeat");
    if (!bench.responses.empty())
        check_response(take_response(bench), 70, expected, moved);
    check_log(bench, request.accesses, "repeat");
}

// A copy and the next request arrive while a long request is carried out.
// The copy is dropped, and the next request must wait for the response.
void test_copy_and_next(Bench &bench) {
    bench.board_reset();
    Registers reference;
    bench.wait_min = bench.wait_max = 20;
    Request first{80, {}};
    for (int j = 0; j < kMaxAccesses; ++j)
        first.accesses.push_back(read(0x1000 + 4 * uint32_t(j)));
    Request next{81, {}};
    for (int j = 0; j < 24; ++j)
        next.accesses.push_back(write(0x1000 + 4 * uint32_t(j), uint32_t(j + 1)));
    next.accesses.push_back(read(0x1000));
    std::vector<Result> stored = expected_results(reference, first.accesses);
    std::vector<Result> expected = expected_results(reference, next.accesses);

    bench.send(request_wire(first));
    bench.send(request_wire(Request{80, {read(0x0)}}));
    bench.send(request_wire(next));
    check(wait_response(bench, 200 * kUs), "no response to the first request");
    if (!bench.responses.empty())
        check_response(take_response(bench), 80, stored);
    check(wait_response(bench, 200 * kUs), "no response to the next request");
    if (!bench.responses.empty())
        check_response(take_response(bench), 81, expected);
    expect_silence(bench, 50 * kUs, "the copy");
    bench.wait_min = bench.wait_max = 0;
}

// New requests back to back on the wire, answered in order
void test_back_to_back(Bench &bench) {
    bench.board_reset();
    bench.wait_max = 2;
    Registers reference;
    std::vector<Access> all;
    std::vector<std::vector<Result>> expected;
    for (int i = 0; i < 6; ++i) {
        Request request{uint16_t(65533 + i), {}};
        int count = 1 + bench.uniform(0, 5);
        for (int j = 0; j < count; ++j)
            request.accesses.push_back(bench.uniform(0, 1) ? read(0x1000 + 4 * uint32_t(j))
                                                           : write(0x1000 + 4 * uint32_t(j), uint32_t(i * 100 + j)));
        expected.push_back(expected_results(reference, request.accesses));
        all.insert(all.end(), request.accesses.begin(), request.accesses.end());
        bench.send(request_wire(request));
    }
    for (int i = 0; i < 6; ++i) {
        if (!wait_response(bench, 200 * kUs)) {
            check(false, format("response %d of 6 missing", i));
            break;
        }
        check_response(take_response(bench), uint16_t(65533 + i), expected[size_t(i)]);
    }
    check_log(bench, all, "back to back");
    bench.wait_max = 0;
}

// Requests arriving faster than a slow target takes them fill the FIFO. The
// ones dropped leave no trace and the others are answered in order.
void test_fifo_full(Bench &bench) {
    bench.board_reset();
    bench.wait_min = bench.wait_max = 40;
    std::map<uint16_t, Request> sent;
    for (int i = 0; i < 12; ++i) {
        Request request{uint16_t(1000 + i), {}};
        for (int j = 0; j < kMaxAccesses; ++j)
            request.accesses.push_back(write(0x1000 + 4 * uint32_t(j), uint32_t(i * 64 + j)));
        sent[request.identifier] = request;
        bench.send(request_wire(request));
    }
    bench.run_until([&] { return !bench.wire_busy(); }, 2000 * kUs);
    std::vector<Access> executed;
    Registers reference;
    int answered = 0;
    uint16_t last = 0;
    while (wait_response(bench, 300 * kUs)) {
        Received received = take_response(bench);
        uint16_t identifier = received.frame.identifier;
        check(sent.count(identifier) && identifier > last, format("response %u out of order", identifier));
        if (!sent.count(identifier))
            continue;
        check_response(received, identifier, expected_results(reference, sent[identifier].accesses));
        executed.insert(executed.end(), sent[identifier].accesses.begin(), sent[identifier].accesses.end());
        last = identifier;
        ++answered;
    }
    check(answered >= 6 && answered < 12, format("%d of 12 requests answered", answered));
    check_log(bench, executed, "FIFO full");
    bench.wait_min = bench.wait_max = 0;
}

// Identifier rules and lost, duplicated and delayed frames in both
// directions, with a host that keeps to section 4.6
void test_random_protocol(Bench &bench, int requests, bool tx_faster) {
    bench.board_reset();
    bench.set_clocks(8000, tx_faster ? 7997 : 8003);
    bench.wait_min = 0;
    bench.wait_max = 6;
    Registers reference;
    std::map<uint16_t, std::vector<Result>> expected;
    std::vector<Access> executed;
    std::vector<Bytes> stash;

    uint16_t identifier = uint16_t(bench.uniform(0, 65535));
    int done = 0, sends = 0, lost_responses = 0;
    bool outstanding = false;
    Bytes wire;
    uint64_t deadline = 0;

    auto transmit = [&](const Bytes &frame) {
        ++sends;
        int fate = bench.uniform(0, 99);
        if (fate < 10)
            return;
        bench.send(frame);
        if (fate < 20)
            bench.send(frame);
        if (fate >= 90)
            stash.push_back(frame);
    };

    uint64_t limit = bench.now + uint64_t(requests) * 400 * kUs;
    while (done < requests && bench.now < limit) {
        if (!outstanding) {
            Request request{identifier, {}};
            int count = bench.uniform(0, 9) ? bench.uniform(1, 8) : bench.uniform(1, kMaxAccesses);
            for (int j = 0; j < count; ++j) {
                int kind = bench.uniform(0, 9);
                uint32_t address = kind < 4 ? 0x1000 + 4 * uint32_t(bench.uniform(0, 15))
                                 : kind < 7 ? 0x100 + 4 * uint32_t(bench.uniform(0, 6))
                                 : kind < 8 ? uint32_t(4 * bench.uniform(0, 1))
                                            : uint32_t(bench.uniform(0, 1) ? 0x2000 : 0x203);
                request.accesses.push_back(bench.uniform(0, 1) ? write(address, uint32_t(bench.random()()))
                                                               : read(address));
            }
            expected[identifier] = expected_results(reference, request.accesses);
            executed.insert(executed.end(), request.accesses.begin(), request.accesses.end());
            wire = request_wire(request);
            outstanding = true;
            transmit(wire);
            deadline = bench.now + 60 * kUs;
        }

        bench.run_for(2 * kUs);

        // Delayed copies of earlier requests
        if (!stash.empty() && bench.uniform(0, 19) == 0) {
            size_t pick = size_t(bench.uniform(0, int(stash.size()) - 1));
            bench.send(stash[pick]);
            stash.erase(stash.begin() + long(pick));
        }

        while (!bench.responses.empty()) {
            Received received = take_response(bench);
            uint16_t got = received.frame.identifier;
            check(expected.count(got) != 0, format("response %u to a request never sent", got));
            if (expected.count(got))
                check_response(received, got, expected[got]);
            if (bench.uniform(0, 99) < 10) {
                ++lost_responses;
                continue;
            }
            if (outstanding && got == identifier) {
                outstanding = false;
                ++done;
                identifier = uint16_t(identifier + 1);
            }
        }
        if (outstanding && bench.now >= deadline) {
            transmit(wire);
            deadline = bench.now + 60 * kUs;
        }
    }
    check(done == requests, format("%d of %d requests completed", done, requests));

    // Let the delayed copies arrive, then check every access was carried
    // out exactly once and in order
    for (const Bytes &frame : stash)
        bench.send(frame);
    bench.run_until([&] { return !bench.wire_busy(); }, 1000 * kUs);
    bench.run_for(100 * kUs);
    while (!bench.responses.empty()) {
        Received received = take_response(bench);
        if (expected.count(received.frame.identifier))
            check_response(received, received.frame.identifier, expected[received.frame.identifier]);
    }
    check_log(bench, executed, "random protocol");
    printf("  random protocol: %d requests, %d sends, %d responses lost, %zu accesses\n", done, sends,
           lost_responses, executed.size());
    bench.set_clocks(8000, 8000);
    bench.wait_max = 0;
}

// eth_rx reset alone: the frame being received is lost, committed requests
// are kept, and a frame starting in the first cycle after the reset is taken
void test_rx_reset(Bench &bench) {
    bench.board_reset();
    bench.set_clocks(8000, 7996);
    Registers reference;

    Request lost{100, {write(0x10C, 7), read(0x10C)}};
    bench.send(request_wire(lost));
    bench.run_until([&] { return bench.wire_left() < 40; }, 10 * kUs);
    bench.assert_rx_reset();
    bench.run_for(40 * kNs);
    bench.release_rx_reset();
    expect_silence(bench, 60 * kUs, "a request cut by the eth_rx reset");
    check_log(bench, {}, "request cut by the eth_rx reset");
    exchange(bench, reference, lost);

    // Committed requests outlive the reset
    bench.wait_min = bench.wait_max = 100;
    Request queued_one{101, {write(0x100, 1), read(0x100), write(0x100, 2), read(0x100)}};
    Request queued_two{102, {read(0x100), read(0x4)}};
    std::vector<Result> one = expected_results(reference, queued_one.accesses);
    std::vector<Result> two = expected_results(reference, queued_two.accesses);
    bench.send(request_wire(queued_one));
    bench.send(request_wire(queued_two));
    bench.run_until([&] { return !bench.wire_busy(); }, 100 * kUs);
    bench.run_for(200 * kNs);
    bench.assert_rx_reset();
    bench.run_for(50 * kNs);
    bench.release_rx_reset();
    check(wait_response(bench, 200 * kUs), "request committed before the eth_rx reset not answered");
    if (!bench.responses.empty())
        check_response(take_response(bench), 101, one);
    check(wait_response(bench, 200 * kUs), "second committed request not answered");
    if (!bench.responses.empty())
        check_response(take_response(bench), 102, two);
    bench.wait_min = bench.wait_max = 0;

    // First cycle after the reset
    Request first{103, {write(0x10C, 44), read(0x10C)}};
    std::vector<Result> expected = expected_results(reference, first.accesses);
    bench.assert_rx_reset();
    bench.run_for(100 * kNs);
    bench.release_rx_with_frame(request_wire(first));
    check(wait_response(bench, 100 * kUs), "frame starting in the first cycle after the eth_rx reset not answered");
    if (!bench.responses.empty())
        check_response(take_response(bench), 103, expected);
    bench.set_clocks(8000, 8000);
}

// eth_tx reset alone: the request under way and its access are given up,
// the requests behind it are kept, and one waiting when the reset ends is
// taken in its first cycle
void test_tx_reset(Bench &bench) {
    bench.board_reset();
    bench.set_clocks(8000, 8004);
    Registers reference;

    // In the middle of the accesses
    bench.wait_min = bench.wait_max = 30;
    Request cut{200, {}};
    for (int j = 0; j < 16; ++j)
        cut.accesses.push_back(write(0x1000 + 4 * uint32_t(j), uint32_t(500 + j)));
    bench.send(request_wire(cut));
    bench.run_until([&] { return bench.log.size() >= 5; }, 100 * kUs);
    bench.assert_tx_reset();
    bench.run_for(60 * kNs);
    bench.release_tx_reset();
    expect_silence(bench, 100 * kUs, "a request cut by the eth_tx reset");
    size_t done = bench.log.size();
    check(done >= 5 && done < cut.accesses.size(), format("%zu accesses before the reset", done));
    std::vector<Access> prefix(cut.accesses.begin(), cut.accesses.begin() + long(std::min(done, cut.accesses.size())));
    check_log(bench, prefix, "accesses before the eth_tx reset");

    // The host repeats it, and with the last identifier cleared it is new
    bench.wait_min = bench.wait_max = 0;
    exchange(bench, reference, cut);

    // Requests behind the one under way
    bench.log.clear();
    bench.wait_min = bench.wait_max = 100;
    Request ahead{201, {write(0x104, 1), write(0x104, 2), write(0x104, 3), write(0x104, 4),
                        write(0x104, 5), write(0x104, 6), write(0x104, 7), write(0x104, 8)}};
    Request behind{202, {read(0x108), read(0x0)}};
    bench.send(request_wire(ahead));
    bench.send(request_wire(behind));
    bench.run_until([&] { return !bench.wire_busy() && bench.log.size() >= 3; }, 200 * kUs);
    bench.assert_tx_reset();
    bench.run_for(40 * kNs);
    bench.release_tx_reset();
    bench.wait_min = bench.wait_max = 0;
    for (size_t j = 0; j < bench.log.size() && j < ahead.accesses.size(); ++j)
        reference.access(ahead.accesses[j], true);
    std::vector<Result> expected = expected_results(reference, behind.accesses);
    check(wait_response(bench, 100 * kUs), "request behind the cut one not answered");
    if (!bench.responses.empty())
        check_response(take_response(bench), 202, expected);
    expect_silence(bench, 50 * kUs, "the request cut by the eth_tx reset");

    // During a response: the frame is cut and the repeat is carried out again
    Request reads{300, {}};
    for (int j = 0; j < kMaxAccesses; ++j)
        reads.accesses.push_back(read(0x1000 + 4 * uint32_t(j)));
    int cut_before = bench.cut_frames;
    bench.log.clear();
    bench.send(request_wire(reads));
    bench.run_until([&] { return bench.log.size() >= kMaxAccesses; }, 100 * kUs);
    bench.run_for(2 * kUs);
    bench.assert_tx_reset();
    bench.run_for(40 * kNs);
    bench.release_tx_reset();
    expect_silence(bench, 50 * kUs, "a response cut by the eth_tx reset");
    check(bench.cut_frames == cut_before + 1, "the eth_tx reset did not cut the response");
    exchange(bench, reference, reads);

    // A request waiting when the reset ends
    Request waiting{400, {write(0x108, 33), read(0x108)}};
    expected = expected_results(reference, waiting.accesses);
    bench.assert_tx_reset();
    bench.send(request_wire(waiting));
    bench.run_until([&] { return !bench.wire_busy(); }, 50 * kUs);
    bench.run_for(500 * kNs);
    bench.release_tx_reset();
    check(wait_response(bench, 100 * kUs), "request waiting at the end of the eth_tx reset not answered");
    if (!bench.responses.empty())
        check_response(take_response(bench), 400, expected);
    // HEAD_MAC in the first cycle puts the first access on the bus in the sixth
    int64_t delay = bench.first_request_cycle() - int64_t(bench.tx_release_cycle());
    check(delay >= 0 && delay <= 6, format("first access %" PRId64 " cycles after the eth_tx reset", delay));
    printf("  first access %" PRId64 " eth_tx cycles after the reset\n", delay);
    bench.set_clocks(8000, 8000);
}

// ============================================================================
// Sweeps
// ============================================================================
// Failed points of a sweep, as ranges of the swept value in each group. Every
// failed point goes to the log, and the first few to the test's failures.
struct SweepMisses {
    int points = 0;
    std::vector<std::string> misses;
    std::map<std::string, std::vector<std::pair<int, int>>> ranges;

    void add(bool good, const std::string &group, int value, const std::string &what) {
        ++points;
        if (good)
            return;
        misses.push_back(group + ", " + what);
        printf("miss %s, %s\n", group.c_str(), what.c_str());
        auto &list = ranges[group];
        if (!list.empty() && list.back().second == value - 1)
            list.back().second = value;
        else
            list.push_back({value, value});
    }

    void report(const char *name, const char *unit) {
        printf("  %s: %zu of %d points fail\n", name, misses.size(), points);
        check(misses.empty(), format("%s: %zu of %d points fail", name, misses.size(), points));
        for (const auto &entry : ranges) {
            std::string text;
            for (const auto &range : entry.second)
                text += range.first == range.second ? format(" %d", range.first)
                                                    : format(" %d-%d", range.first, range.second);
            check(false, format("%s, %s%s", entry.first.c_str(), unit, text.c_str()));
        }
        for (size_t i = 0; i < misses.size() && i < 8; ++i)
            check(false, misses[i]);
    }
};

// One response and one ARP reply per point, the reply after the response
// of the request ahead of it in the FIFO
void test_arp_behind_request(Bench &bench) {
    const Endpoint asker{0x0A1B2C3D4E70ULL, 0xC0A80107U, 0};
    ArpFrame arp;
    arp.source_mac = arp.sender_mac = asker.mac;
    arp.sender_ip = asker.ip;

    SweepMisses sweep;
    uint16_t identifier = 700;
    for (int wait : {2, 3}) {
        for (int gap = kMinGap; gap <= 90; ++gap, ++identifier) {
            bench.board_reset();
            bench.wait_min = bench.wait_max = wait;
            int overlaps_before = bench.overlapped_starts;
            Registers reference;
            Request request{identifier, {}};
            for (int j = 0; j < 45; ++j)
                request.accesses.push_back(j % 3 ? read(0x1000 + 4 * uint32_t(j / 3))
                                                 : write(0x1000 + 4 * uint32_t(j / 3), uint32_t(gap * 64 + j)));
            std::vector<Result> expected = expected_results(reference, request.accesses);

            bench.send(request_wire(request));
            bench.send_gap(gap - kMinGap);
            bench.send(on_wire(arp_body(arp)));
            bench.run_until([&] { return bench.responses.size() + bench.replies.size() >= 2; }, 100 * kUs);
            bench.run_for(20 * kUs);

            size_t responses = bench.responses.size(), replies = bench.replies.size();
            bool good = responses == 1 && replies == 1;
            if (responses >= 1) {
                const BoardFrame &frame = bench.responses.front().frame;
                good = good && frame.identifier == identifier && frame.results == expected &&
                       frame.destination.mac == kHost.mac && frame.destination.ip == kHost.ip &&
                       frame.destination.port == kHost.port;
            }
            if (replies >= 1) {
                const BoardFrame &frame = bench.replies.front().frame;
                good = good && frame.destination.mac == asker.mac && frame.destination.ip == asker.ip;
            }
            if (good)
                good = bench.replies.front().first_cycle > bench.responses.front().last_cycle;
            bool once = bench.log.size() == request.accesses.size();
            int overlaps = bench.overlapped_starts - overlaps_before;
            sweep.add(good && once && overlaps == 0, format("target wait %d", wait), gap,
                      format("gap %d: %zu responses, %zu ARP replies%s, %zu accesses, %d "
                             "overlapped starts",
                             gap, responses, replies,
                             good ? "" : (responses == 1 && replies == 1 ? " (wrong content or order)" : ""),
                             bench.log.size(), overlaps));
            bench.responses.clear();
            bench.replies.clear();
        }
    }
    bench.wait_min = bench.wait_max = 0;
    sweep.report("ARP request 12 to 90 byte times behind a request", "failing gaps");
}

// eth_tx reset of 1 to 5 cycles at every moment of a response, with the next
// request close behind. With one wait state the next request reaches the
// FIFO head during the response, and with six it is waiting at CHECK
// before the response starts. It must be carried out after the reset.
void test_tx_reset_during_response(Bench &bench) {
    Request first{900, {}};
    for (int j = 0; j < 20; ++j)
        first.accesses.push_back(write(0x1000 + 4 * uint32_t(j), uint32_t(3000 + j)));
    Request next{901, {read(0x1000 + 4 * 19), write(0x108, 77), read(0x108)}};
    std::vector<Access> both = first.accesses;
    both.insert(both.end(), next.accesses.begin(), next.accesses.end());
    Registers reference;
    std::vector<Result> first_results = expected_results(reference, first.accesses);
    std::vector<Result> next_results = expected_results(reference, next.accesses);

    // Both requests back to back, up to the eth_tx cycle in which the last
    // access of the first completes
    auto start = [&](int wait) -> int64_t {
        bench.board_reset();
        bench.wait_min = bench.wait_max = wait;
        bench.send(request_wire(first));
        bench.send(request_wire(next));
        if (!bench.run_until([&] { return bench.log.size() >= first.accesses.size(); }, 100 * kUs))
            return -1;
        return int64_t(bench.log[first.accesses.size() - 1].cycle);
    };

    SweepMisses sweep;
    for (int wait : {1, 6}) {
        // Span of the response without a reset. The transmitter counts as
        // sending while frame_active is high, and the next request may leave
        // CHECK only after that, so a reset in the span must keep it.
        int64_t done = start(wait);
        bool sent = done >= 0 && bench.run_until([&] { return bench.frame_active(); }, 10 * kUs);
        int64_t active_first = int64_t(bench.tx_cycle) - done;
        sent = sent && bench.run_until([&] { return !bench.frame_active(); }, 10 * kUs);
        int64_t active_last = int64_t(bench.tx_cycle) - 1 - done;
        bench.run_until([&] { return bench.responses.size() >= 2; }, 100 * kUs);
        bench.run_for(20 * kUs);
        check(sent && bench.responses.size() == 2,
              format("target wait %d without a reset: %zu responses, expected 2", wait, bench.responses.size()));
        if (!sent || bench.responses.size() != 2) {
            bench.responses.clear();
            continue;
        }
        check_response(bench.responses[0], first.identifier, first_results);
        check_response(bench.responses[1], next.identifier, next_results);
        check_log(bench, both, "without a reset");
        printf("  target wait %d: response sent %" PRId64 " to %" PRId64 " cycles after the last access, on the "
               "pins %" PRId64 " to %" PRId64 "\n",
               wait, active_first, active_last, int64_t(bench.responses[0].first_cycle) - done,
               int64_t(bench.responses[0].last_cycle) - done);
        bench.responses.clear();

        for (int length = 1; length <= 5; ++length) {
            std::string group = format("target wait %d, reset of %d cycles", wait, length);
            for (int64_t offset = active_first; offset <= active_last; ++offset) {
                done = start(wait);
                if (done < 0) {
                    sweep.add(false, group, int(offset), format("at +%" PRId64 ": first request not carried out",
                                                                offset));
                    continue;
                }
                bench.run_until([&] { return int64_t(bench.tx_cycle) >= done + offset; }, 10 * kUs);
                int cut_before = bench.cut_frames;
                bool during = bench.frame_active();
                bench.assert_tx_reset();
                uint64_t release = bench.tx_cycle + uint64_t(length) - 1;
                bench.run_until([&] { return bench.tx_cycle >= release; }, kUs);
                bench.release_tx_reset();
                bench.run_until([&] { return !bench.tx_in_reset(); }, kUs);
                bench.run_for(40 * kUs);

                // The first response is sent whole, cut or not at all, and never twice
                int first_count = 0, next_count = 0;
                bool content = true;
                for (const Received &received : bench.responses) {
                    const BoardFrame &frame = received.frame;
                    if (frame.identifier == first.identifier) {
                        ++first_count;
                        content = content && frame.results == first_results;
                    } else if (frame.identifier == next.identifier) {
                        ++next_count;
                        content = content && frame.results == next_results;
                    } else {
                        content = false;
                    }
                }
                int cut = bench.cut_frames - cut_before;
                bool same_log = bench.log.size() == both.size();
                for (size_t i = 0; same_log && i < both.size(); ++i)
                    same_log = bench.log[i].access.address == both[i].address &&
                               bench.log[i].access.write == both[i].write &&
                               (!both[i].write || bench.log[i].access.data == both[i].data);
                bool good = during && next_count == 1 && first_count + cut <= 1 && content && same_log &&
                            bench.replies.empty();
                sweep.add(good, group, int(offset),
                          format("at +%" PRId64 "%s: response %u %d times, %d cut, response %u %d times, %zu "
                                 "accesses",
                                 offset, during ? "" : " (transmitter idle)", first.identifier, first_count, cut,
                                 next.identifier, next_count, bench.log.size()));
                bench.responses.clear();
                bench.replies.clear();
            }
        }
    }
    bench.wait_min = bench.wait_max = 0;
    sweep.report("eth_tx reset during a response, next request behind it", "failing cycles after the last access");
}

// A board reset in mid-traffic clears everything, including the last identifier
void test_board_reset(Bench &bench) {
    bench.board_reset();
    Registers reference;
    bench.wait_min = bench.wait_max = 20;
    Request request{500, {}};
    for (int j = 0; j < 32; ++j)
        request.accesses.push_back(read(0x1000));
    bench.send(request_wire(request));
    bench.send(request_wire(request));
    bench.run_until([&] { return bench.log.size() >= 4; }, 100 * kUs);
    bench.board_reset();
    bench.wait_min = bench.wait_max = 0;
    expect_silence(bench, 50 * kUs, "a request cut by a board reset");
    exchange(bench, reference, Request{500, {read(0x108)}});

    // Same identifier again: a repeat, answered with the stored response
    bench.send(request_wire(Request{500, {read(0x10C)}}));
    check(wait_response(bench, 100 * kUs), "no response to the repeat");
    if (!bench.responses.empty())
        check_response(take_response(bench), 500, {Result{kOk, 92}});
    check_log(bench, {read(0x108)}, "after the board reset");
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--random" && i + 1 < argc)
            options.random_requests = std::atoi(argv[++i]);
        else if (argument == "--seed" && i + 1 < argc)
            options.seed = uint64_t(std::atoll(argv[++i]));
        else if (argument == "--case" && i + 1 < argc)
            options.cases.push_back(argv[++i]);
        else if (argument == "--only" && i + 1 < argc)
            options.only = argv[++i];
        else if (argument == "--trace" && i + 1 < argc)
            options.trace = argv[++i];
        else if (argument.rfind("+", 0) != 0) {
            fprintf(stderr, "host_tb: unknown argument %s\n", argument.c_str());
            return 2;
        }
    }

    Bench bench(context.get(), options.seed);
    int passed = 0, failed = 0;

#if VM_TRACE
    if (!options.trace.empty())
        bench.trace(options.trace.c_str());
#endif

    auto run = [&](const std::string &name, const std::function<void()> &body) {
        if (name.rfind(options.only, 0) != 0)
            return;
        Failures failures;
        current = &failures;
        bench.overlapped_starts = 0;
        body();
        check(bench.overlapped_starts == 0,
              format("transmitter started %d times while a frame was pending or being sent, first in eth_tx "
                     "cycle %" PRIu64, bench.overlapped_starts, bench.first_overlap_cycle));
        current = nullptr;
        if (failures.messages.empty()) {
            ++passed;
            printf("pass %s\n", name.c_str());
        } else {
            ++failed;
            printf("FAIL %s\n", name.c_str());
            for (const std::string &message : failures.messages)
                printf("  %s\n", message.c_str());
        }
        fflush(stdout);
    };

    run("identity", [&] { test_identity(bench); });
    run("statuses", [&] { test_statuses(bench); });
    run("arp", [&] { test_arp(bench); });
    run("drops", [&] { test_drops(bench); });
    run("accepted", [&] { test_accepted(bench); });
    run("repeat_address", [&] { test_repeat_address(bench); });
    run("copy_and_next", [&] { test_copy_and_next(bench); });
    run("back_to_back", [&] { test_back_to_back(bench); });
    run("fifo_full", [&] { test_fifo_full(bench); });
    for (const std::string &path : options.cases) {
        std::vector<ScriptLine> script;
        std::string error;
        std::string name = path.substr(path.find_last_of('/') + 1);
        bool readable = read_script(path, script, error);
        for (int wait : {0, 20}) {
            run(format("case %s, target wait %d", name.c_str(), wait), [&] {
                check(readable, error);
                if (!readable)
                    return;
                bench.wait_min = bench.wait_max = wait;
                run_script(bench, script);
                bench.wait_min = bench.wait_max = 0;
            });
        }
    }
    run("random_protocol_tx_faster", [&] { test_random_protocol(bench, options.random_requests, true); });
    run("random_protocol_tx_slower", [&] { test_random_protocol(bench, options.random_requests, false); });
    run("rx_reset", [&] { test_rx_reset(bench); });
    run("tx_reset", [&] { test_tx_reset(bench); });
    run("arp_behind_request", [&] { test_arp_behind_request(bench); });
    run("tx_reset_during_response", [&] { test_tx_reset_during_response(bench); });
    run("board_reset", [&] { test_board_reset(bench); });

#if VM_COVERAGE
    context->coveragep()->write("coverage.dat");
#endif
    printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
