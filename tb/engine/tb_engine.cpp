// Self-checking testbench of recon_engine against the reference model
#include <verilated.h>

#include "Vrecon_engine.h"
#include "regions.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace {

constexpr int load_beats_per_job = region_width * region_height / 2;
constexpr int store_beats_per_job = tile_width * tile_height / 2;

struct Options {
    uint64_t seed = 1;
    int random_visits = 200;
    int soak_visits = 0;
    bool short_run = false;
    bool empty = false;
    bool list = false;
    std::string corrupt;
    std::string tamper;
    int report_limit = 4;
};

// check tallies

class Checks {
public:
    explicit Checks(int report_limit) : report_limit_(report_limit) {}

    bool expect(const std::string &check, bool ok, const std::string &where, const std::string &detail = "")
    {
        Tally &tally = tallies_[check];
        if (ok) {
            tally.passed++;
            return true;
        }
        tally.failed++;
        if (tally.failed <= report_limit_)
            std::printf("FAIL %s [%s] %s\n", check.c_str(), where.c_str(), detail.c_str());
        else if (tally.failed == report_limit_ + 1)
            std::printf("FAIL %s further failures not shown\n", check.c_str());
        return false;
    }

    long passed() const
    {
        long total = 0;
        for (const auto &entry : tallies_)
            total += entry.second.passed;
        return total;
    }

    long failed() const
    {
        long total = 0;
        for (const auto &entry : tallies_)
            total += entry.second.failed;
        return total;
    }

    void summary() const
    {
        std::printf("\n%-28s %8s %8s\n", "check", "passed", "failed");
        for (const auto &entry : tallies_)
            std::printf("%-28s %8ld %8ld\n", entry.first.c_str(), entry.second.passed, entry.second.failed);
    }

private:
    struct Tally {
        long passed = 0, failed = 0;
    };
    std::map<std::string, Tally> tallies_;
    int report_limit_;
};

// visits and segments

struct Visit {
    Stimulus stimulus;
    unsigned job = 0;
    mr_region expected;
    mr_visit_stats stats{};
    bool measured = false;
    int load_beats = 0, store_beats = 0;
    long load_end_cycle = -1, first_store_cycle = -1;
    long done_presented = 0;
    std::vector<uint32_t> stored;
    uint64_t completion = 0;
    bool finished = false, abandoned = false;
};

struct Traffic {
    bool overlap = true;
    bool eager_load = false;
    double job_idle = 0, load_idle = 0, store_stall = 0, done_stall = 0;
};

enum class Phase { start, load, process, store, done };

struct ResetEvent {
    int visit = 0;
    Phase phase = Phase::start;
    long at = 0;
    int length = 1;
};

struct Segment {
    std::string name;
    Traffic traffic;
    std::vector<Visit *> visits;
    std::vector<ResetEvent> resets;
};

struct Observed {
    bool job_ready, load_ready, store_valid, done_valid;
    uint32_t store_data;
    uint64_t done;
};

struct CycleReport {
    long compared = 0, outside = 0;
    long worst = 0, lowest = 0, highest = 0;
    double sum = 0;
    std::string worst_name;
};

const char *phase_name(Phase phase)
{
    switch (phase) {
    case Phase::start: return "start";
    case Phase::load: return "load";
    case Phase::process: return "process";
    case Phase::store: return "store";
    default: return "done";
    }
}

std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char *pattern, ...)
{
    char text[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

// completion_t and job_t fields
unsigned completion_job(uint64_t word) { return unsigned(word >> 32) & 0x7ff; }
unsigned completion_flags(uint64_t word) { return unsigned(word >> 24) & 0xff; }
unsigned completion_passes(uint64_t word) { return unsigned(word >> 16) & 0xff; }
unsigned completion_overflows(uint64_t word) { return unsigned(word) & 0xffff; }

std::string job_text(unsigned job)
{
    return format("context %u tile (%u, %u)", (job >> 9) & 3, (job >> 4) & 31, job & 15);
}

uint64_t tile_word(const mr_region &region, int index)
{
    const int x = index % region_width, y = index / region_width;
    return (uint64_t(region.i[y][x]) << 9) | region.j[y][x];
}

// bench

class Bench {
public:
    Bench(const Options &options, Checks &checks) : options_(options), checks_(checks), rng_(options.seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(int(options.seed & 0x7fffffff));
        // RTL assertions are counted as a check instead of stopping the run
        context_->fatalOnError(false);
        top_ = std::make_unique<Vrecon_engine>(context_.get(), "top");
    }

    ~Bench() { top_->final(); }

    Visit *prepare(Stimulus stimulus);
    void run(Segment &segment);
    void cycle_summary() const;
    long visits_checked() const { return visits_checked_; }

private:
    bool triggered(const ResetEvent &event, const Segment &segment) const;
    Observed observe();
    void evaluate(Visit &visit, const std::string &segment);
    void violation(std::map<std::string, std::string> &violations, std::map<std::string, long> &counts,
                   const std::string &check, const std::string &text);

    const Options &options_;
    Checks &checks_;
    Random rng_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vrecon_engine> top_;
    std::vector<std::unique_ptr<Visit>> visits_;
    long cycle_ = 0;
    long visits_checked_ = 0;
    CycleReport cycles_;

    // tamper state for the self-check runs
    long reset_cycles_seen_ = 0;
    bool tampered_ = false;
};

Visit *Bench::prepare(Stimulus stimulus)
{
    auto visit = std::make_unique<Visit>();
    const int index = int(visits_.size());
    visit->stimulus = std::move(stimulus);
    visit->stimulus.name = format("%03d-", index) + visit->stimulus.name;
    visit->job = unsigned(rng_()) & 0x7ff;
    std::memset(visit->stimulus.region.raised, 0, sizeof visit->stimulus.region.raised);
    visit->expected = visit->stimulus.region;
    mr_visit(&visit->expected, &visit->stats);

    const mr_region &loaded = visit->stimulus.region;
    const std::string &where = visit->stimulus.name;
    if (options_.list)
        std::printf("  %-34s %s flags 0x%02x passes %u overflows %u pops %lu cycles %lu\n", where.c_str(),
                    job_text(visit->job).c_str(), visit->stats.flags, visit->stats.passes, visit->stats.overflows,
                    visit->stats.pops, visit->stats.cycles);
    if (index == 0) {
        if (options_.corrupt == "model")
            visit->expected.j[40][70] ^= 1;
        if (options_.corrupt == "model_raised")
            visit->expected.raised[40][70] ^= 1;
        if (options_.corrupt == "model_flags")
            visit->stats.flags ^= 0x04;
    }

    // model against the bench's own oracle
    Plane oracle;
    reconstruct_region(loaded, oracle);
    int wrong = 0, first_x = -1, first_y = -1;
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            if (visit->expected.j[y][x] != oracle[y][x] || visit->expected.i[y][x] != loaded.i[y][x]) {
                if (wrong++ == 0)
                    first_x = x, first_y = y;
            }
    checks_.expect("model.j_oracle", wrong == 0, where,
                   wrong ? format("%d region words differ from plain iteration, first (%d, %d) model J %d oracle %d",
                                  wrong, first_x, first_y, visit->expected.j[first_y][first_x], oracle[first_y][first_x])
                         : "");

    int raised_wrong = 0;
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            const bool rose = is_interior(x, y) && visit->expected.j[y][x] > loaded.j[y][x];
            raised_wrong += (visit->expected.raised[y][x] != 0) != rose;
        }
    checks_.expect("model.raised", raised_wrong == 0, where, format("%d raised bits disagree with J", raised_wrong));

    const unsigned rule = ring_flags(loaded, visit->expected.j);
    checks_.expect("model.flags_rule", visit->stats.flags == rule, where,
                   format("model flags 0x%02x, ring rule gives 0x%02x", visit->stats.flags, rule));

    const Stimulus &intent = visit->stimulus;
    if (options_.corrupt == "scenario" && intent.want_flags > 0 && !tampered_) {
        visit->stimulus.want_flags ^= 0x80;
        tampered_ = true;
    }
    if (intent.want_flags >= 0)
        checks_.expect("model.scenario", visit->stats.flags == unsigned(intent.want_flags), where,
                       format("model flags 0x%02x, region built for 0x%02x", visit->stats.flags, intent.want_flags));
    if (intent.want_queue == QueueIntent::clean)
        checks_.expect("model.scenario", visit->stats.passes == 2 && visit->stats.overflows == 0, where,
                       format("model passes %u overflows %u, region built for 2 and 0", visit->stats.passes,
                              visit->stats.overflows));
    if (intent.want_queue == QueueIntent::overflow)
        checks_.expect("model.scenario", visit->stats.passes > 2 && visit->stats.overflows > 0, where,
                       format("model passes %u overflows %u, region built to overflow", visit->stats.passes,
                              visit->stats.overflows));

    // planted errors in the expected data, applied after the model checks
    if (index == 0) {
        if (options_.corrupt == "j")
            visit->expected.j[33][65] ^= 4;
        if (options_.corrupt == "flags")
            visit->stats.flags ^= 0x10;
        if (options_.corrupt == "passes")
            visit->stats.passes += 1;
        if (options_.corrupt == "overflows")
            visit->stats.overflows += 1;
    }
    visits_.push_back(std::move(visit));
    return visits_.back().get();
}

bool Bench::triggered(const ResetEvent &event, const Segment &segment) const
{
    if (event.phase == Phase::start)
        return true;
    if (options_.tamper == "no_reset")
        return false;
    const Visit &visit = *segment.visits.at(event.visit);
    switch (event.phase) {
    case Phase::load: return visit.load_beats >= event.at;
    case Phase::process: return visit.load_end_cycle >= 0 && cycle_ - visit.load_end_cycle >= event.at;
    case Phase::store: return visit.store_beats >= event.at;
    default: return visit.done_presented >= event.at;
    }
}

Observed Bench::observe()
{
    Observed observed;
    observed.job_ready = top_->job_ready;
    observed.load_ready = top_->load_ready;
    observed.store_valid = top_->store_valid;
    observed.done_valid = top_->done_valid;
    observed.store_data = top_->store_data;
    observed.done = top_->done;
    return observed;
}

void Bench::violation(std::map<std::string, std::string> &violations, std::map<std::string, long> &counts,
                      const std::string &check, const std::string &text)
{
    if (counts[check]++ == 0)
        violations[check] = format("cycle %ld: ", cycle_) + text;
}

void Bench::run(Segment &segment)
{
    static const char *const assertions[] = {
        "assert.ready_in_reset", "assert.valid_in_reset", "assert.store_without_job",
        "assert.done_without_job", "assert.done_after_store", "assert.hold", "assert.two_jobs",
        "assert.load_without_job", "rtl.assertion",
        "rtl.progress",
    };
    std::map<std::string, std::string> violations;
    std::map<std::string, long> counts;
    std::deque<Visit *> in_flight;
    const Traffic &traffic = segment.traffic;
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    auto chance = [&](double probability) { return probability > 0 && unit(rng_) < probability; };

    size_t next = 0, next_reset = 0;
    int reset_left = 0;
    bool first_after_reset = false;
    bool job_presented = false, load_presented = false;
    Visit *load_visit = nullptr;
    uint64_t load_word = 0;
    bool store_stalled = false, done_stalled = false;
    uint32_t store_held = 0;
    uint64_t done_held = 0;
    long last_progress = cycle_;
    int tail = 0;
    long overlapped = 0, store_stalls = 0, done_stalls = 0, eager_offers = 0;

    std::printf("segment %s: %zu visits\n", segment.name.c_str(), segment.visits.size());
    for (;;) {
        const bool busy = next < segment.visits.size() || !in_flight.empty() || reset_left > 0;
        if (!busy && ++tail > 64)
            break;

        // reset events
        if (reset_left == 0 && next_reset < segment.resets.size() && triggered(segment.resets[next_reset], segment)) {
            const ResetEvent &event = segment.resets[next_reset++];
            reset_left = event.length;
            std::printf("  reset for %d cycles at cycle %ld (%s %ld of visit %d)\n", event.length, cycle_,
                        phase_name(event.phase), event.at, event.visit);
            for (Visit *visit : in_flight) {
                visit->abandoned = true;
                std::printf("  abandoned by reset: %s\n", visit->stimulus.name.c_str());
            }
            in_flight.clear();
        }
        const bool in_reset = reset_left > 0;

        // drive
        Visit *load_target = nullptr;
        for (Visit *visit : in_flight)
            if (visit->load_beats < load_beats_per_job) {
                load_target = visit;
                break;
            }
        bool hold_done = false;
        if (next_reset < segment.resets.size() && segment.resets[next_reset].phase == Phase::done && !in_flight.empty() &&
            in_flight.front() == segment.visits.at(segment.resets[next_reset].visit))
            hold_done = true;

        top_->rst = in_reset;
        if (in_reset) {
            // garbage offered on every input port, which must all refuse it
            job_presented = load_presented = false;
            top_->job_valid = 1;
            top_->job = unsigned(rng_()) & 0x7ff;
            top_->load_valid = 1;
            top_->load_data = rng_() & ((uint64_t(1) << 36) - 1);
            top_->store_ready = chance(0.5);
            top_->done_ready = chance(0.5);
        } else {
            const bool overlap = traffic.overlap && options_.tamper != "no_overlap";
            if (!job_presented && next < segment.visits.size() &&
                (first_after_reset || ((overlap || in_flight.empty()) && !chance(traffic.job_idle)))) {
                job_presented = true;
                top_->job = segment.visits[next]->job;
            }
            first_after_reset = false;
            top_->job_valid = job_presented;
            if (!job_presented)
                top_->job = unsigned(rng_()) & 0x7ff;

            // An eager load offers the region of a job still waiting for
            // job_ready, as the engine slot's FIFOs can.
            if (!load_target && traffic.eager_load && job_presented && options_.tamper != "no_eager")
                load_target = segment.visits[next];
            if (!load_presented && load_target && !chance(traffic.load_idle)) {
                load_presented = true;
                load_visit = load_target;
                const int index = 2 * load_target->load_beats;
                load_word = tile_word(load_target->stimulus.region, index) |
                            (tile_word(load_target->stimulus.region, index + 1) << 18);
            }
            top_->load_valid = load_presented;
            eager_offers += load_presented && std::find(in_flight.begin(), in_flight.end(), load_visit) == in_flight.end();
            top_->load_data = load_presented ? load_word : rng_() & ((uint64_t(1) << 36) - 1);
            // Where the traffic stalls at all, the first store beat and the
            // completion of every job are stalled once, so each segment sees both.
            const bool steady = options_.tamper == "no_stall";
            Visit *first_beat = nullptr;
            for (Visit *visit : in_flight)
                if (visit->store_beats < store_beats_per_job) {
                    first_beat = visit->first_store_cycle < 0 ? visit : nullptr;
                    break;
                }
            const bool first_offer = !in_flight.empty() && in_flight.front()->done_presented == 0;
            top_->store_ready = (steady || (!chance(traffic.store_stall) && !(traffic.store_stall > 0 && first_beat))) &&
                                !(options_.tamper == "stall" && visits_checked_ > 0);
            top_->done_ready = !hold_done && (steady || (!chance(traffic.done_stall) && !(traffic.done_stall > 0 && first_offer)));
        }
        top_->clk = 0;
        top_->eval();

        // observe, with planted protocol errors for the self-check runs
        Observed seen = observe();
        Visit *store_target = nullptr;
        for (Visit *visit : in_flight)
            if (visit->store_beats < store_beats_per_job) {
                store_target = visit;
                break;
            }
        Visit *done_target = in_flight.empty() ? nullptr : in_flight.front();
        if (!tampered_) {
            const std::string &tamper = options_.tamper;
            if (tamper == "ready_in_reset" && in_reset && reset_cycles_seen_ == 3)
                seen.job_ready = tampered_ = true;
            else if (tamper == "valid_in_reset" && in_reset && reset_cycles_seen_ == 3)
                seen.store_valid = tampered_ = true;
            else if (tamper == "store_without_job" && !in_reset && in_flight.empty() && cycle_ > 20)
                seen.store_valid = tampered_ = true;
            else if (tamper == "done_without_job" && !in_reset && in_flight.empty() && cycle_ > 20)
                seen.done_valid = tampered_ = true;
            else if (tamper == "early_done" && store_target && store_target->store_beats == 2000)
                seen.done_valid = tampered_ = true;
            else if (tamper == "hold" && store_stalled && seen.store_valid) {
                seen.store_data ^= 0x0100;
                tampered_ = true;
            } else if (tamper == "third_job" && job_presented && !seen.job_ready && in_flight.size() == 2 &&
                       in_flight.front()->store_beats < store_beats_per_job)
                seen.job_ready = tampered_ = true;
            else if (tamper == "early_load" && load_presented && next < segment.visits.size() &&
                     load_visit == segment.visits[next] &&
                     job_presented && !seen.job_ready)
                seen.load_ready = tampered_ = true;
            else if (tamper == "assertion" && visits_checked_ > 0) {
                context_->gotError(true);
                tampered_ = true;
            } else if (tamper == "stall" && visits_checked_ > 0)
                seen.store_valid = false;
        }
        if (in_reset)
            reset_cycles_seen_++;

        // protocol assertions
        if (in_reset) {
            if (seen.job_ready || seen.load_ready)
                violation(violations, counts, "assert.ready_in_reset",
                          format("job_ready %d load_ready %d with rst high", seen.job_ready, seen.load_ready));
            if (seen.store_valid || seen.done_valid)
                violation(violations, counts, "assert.valid_in_reset",
                          format("store_valid %d done_valid %d with rst high", seen.store_valid, seen.done_valid));
        } else {
            if (store_stalled && (!seen.store_valid || seen.store_data != store_held))
                violation(violations, counts, "assert.hold",
                          format("stalled store beat changed (valid %d data 0x%04x, was 0x%04x)", seen.store_valid,
                                 seen.store_data, store_held));
            if (done_stalled && (!seen.done_valid || seen.done != done_held))
                violation(violations, counts, "assert.hold", "stalled completion changed");
            if (seen.store_valid && (!store_target || store_target->load_beats < load_beats_per_job))
                violation(violations, counts, "assert.store_without_job",
                          store_target ? "store beat before the region was loaded" : "store beat with no job outstanding");
            if (seen.done_valid && !done_target)
                violation(violations, counts, "assert.done_without_job", "completion with no job outstanding");
            if (seen.done_valid && done_target && done_target->store_beats < store_beats_per_job)
                violation(violations, counts, "assert.done_after_store",
                          format("completion presented after %d of %d store beats of %s", done_target->store_beats,
                                 store_beats_per_job, done_target->stimulus.name.c_str()));
        }
        const bool job_fire = !in_reset && job_presented && seen.job_ready;
        const bool load_fire = !in_reset && load_presented && seen.load_ready;
        const bool store_ready = top_->store_ready, done_ready = top_->done_ready;
        const bool store_fire = !in_reset && seen.store_valid && store_ready;
        const bool done_fire = !in_reset && seen.done_valid && done_ready;
        if (!in_reset && seen.store_valid && store_target && store_target->first_store_cycle < 0)
            store_target->first_store_cycle = cycle_;
        if (!in_reset && seen.done_valid && done_target)
            done_target->done_presented++;

        top_->clk = 1;
        top_->eval();
        cycle_++;
        if (context_->gotError()) {
            violation(violations, counts, "rtl.assertion", "an RTL assertion failed, see its message above");
            context_->gotError(false);
        }

        // transfers
        if (job_fire) {
            in_flight.push_back(segment.visits[next++]);
            job_presented = false;
            const long held = std::count_if(in_flight.begin(), in_flight.end(), [](const Visit *visit) {
                return visit->store_beats < store_beats_per_job;
            });
            if (held > 2)
                violation(violations, counts, "assert.two_jobs",
                          format("job accepted with %ld jobs holding a tile buffer", held));
            overlapped += held == 2;
        }
        if (load_fire) {
            if (std::find(in_flight.begin(), in_flight.end(), load_visit) == in_flight.end())
                violation(violations, counts, "assert.load_without_job",
                          format("load beat %d of %s taken before its job", load_visit->load_beats,
                                 load_visit->stimulus.name.c_str()));
            if (++load_visit->load_beats == load_beats_per_job)
                load_visit->load_end_cycle = cycle_;
            load_presented = false;
        }
        if (store_fire && store_target && store_target->load_beats == load_beats_per_job) {
            store_target->stored.push_back(seen.store_data);
            store_target->store_beats++;
        }
        if (done_fire && done_target) {
            done_target->completion = seen.done;
            done_target->finished = true;
            in_flight.pop_front();
            evaluate(*done_target, segment.name);
        }
        store_stalled = !in_reset && seen.store_valid && !store_ready;
        store_stalls += store_stalled;
        done_stalls += !in_reset && seen.done_valid && !done_ready;
        store_held = seen.store_data;
        done_stalled = !in_reset && seen.done_valid && !done_ready;
        done_held = seen.done;
        if (job_fire || load_fire || store_fire || done_fire || in_reset)
            last_progress = cycle_;

        if (in_reset && --reset_left == 0)
            first_after_reset = true;

        // A visit can drain for long without port traffic, so the limit follows the model's cycle count.
        unsigned long longest = 0;
        for (Visit *visit : in_flight)
            longest = std::max(longest, visit->stats.cycles);
        if (cycle_ - last_progress > long(4 * longest + 200000)) {
            violation(violations, counts, "rtl.progress",
                      format("no transfer for %ld cycles with %zu jobs outstanding", cycle_ - last_progress,
                             in_flight.size()));
            break;
        }
    }

    for (Visit *visit : segment.visits)
        if (!visit->finished && !visit->abandoned)
            checks_.expect("rtl.completed", false, visit->stimulus.name, "no completion");

    // After a stuck segment the engine still holds its jobs. Reset it
    // unchecked, so the next segment starts clean.
    if (counts["rtl.progress"] > 0) {
        top_->rst = 1;
        top_->job_valid = top_->load_valid = 0;
        for (int k = 0; k < 8; k++) {
            top_->clk = 0;
            top_->eval();
            top_->clk = 1;
            top_->eval();
            cycle_++;
        }
        top_->rst = 0;
    }
    for (const char *check : assertions)
        checks_.expect(check, counts[check] == 0, segment.name,
                       counts[check] ? format("%ld violations, first at %s", counts[check], violations[check].c_str()) : "");

    // the traffic the segment was meant to make
    const long kept = std::count_if(segment.visits.begin(), segment.visits.end(),
                                    [](const Visit *visit) { return !visit->abandoned; });
    if (!segment.resets.empty())
        checks_.expect("coverage.reset", next_reset == segment.resets.size(), segment.name,
                       format("%zu of %zu resets happened", next_reset, segment.resets.size()));
    if (traffic.overlap && kept >= 2)
        checks_.expect("coverage.overlap", overlapped > 0, segment.name,
                       "no job was accepted while another held a tile buffer");
    if (traffic.eager_load && kept >= 2)
        checks_.expect("coverage.eager_load", eager_offers > 0, segment.name,
                       "no load beat was offered ahead of its job");
    if (traffic.store_stall > 0 && kept >= 1)
        checks_.expect("coverage.stall", store_stalls > 0, segment.name, "no store beat was stalled");
    if (traffic.done_stall > 0 && kept >= 1)
        checks_.expect("coverage.stall", done_stalls > 0, segment.name, "no completion was stalled");
}

void Bench::evaluate(Visit &visit, const std::string &segment)
{
    const std::string &where = visit.stimulus.name;
    visits_checked_++;
    checks_.expect("rtl.completed", visit.store_beats == store_beats_per_job, where,
                   format("completion after %d store beats", visit.store_beats));

    int wrong = 0, wrong_mask = 0;
    std::string first, first_mask;
    for (int beat = 0; beat < visit.store_beats; beat++)
        for (int half = 0; half < 2; half++) {
            const int index = 2 * beat + half;
            const int x = index % tile_width + 1, y = index / tile_width + 1;
            const int got = (visit.stored[beat] >> (8 * half)) & 0xff;
            const int want = visit.expected.j[y][x];
            if (got != want && wrong++ == 0)
                first = format("first at region (%d, %d): J %d, expected %d (loaded J %d I %d)", x, y, got, want,
                               visit.stimulus.region.j[y][x], visit.stimulus.region.i[y][x]);
            const int got_mask = (visit.stored[beat] >> (16 + 8 * half)) & 0xff;
            const int want_mask = visit.stimulus.region.i[y][x];
            if (got_mask != want_mask && wrong_mask++ == 0)
                first_mask = format("first at region (%d, %d): I %d, loaded %d", x, y, got_mask, want_mask);
        }
    checks_.expect("rtl.j", wrong == 0 && visit.store_beats == store_beats_per_job, where,
                   format("%d of %d pixels differ, %s", wrong, 2 * visit.store_beats, first.c_str()));
    checks_.expect("rtl.i", wrong_mask == 0 && visit.store_beats == store_beats_per_job, where,
                   format("%d of %d stored masks differ, %s", wrong_mask, 2 * visit.store_beats, first_mask.c_str()));

    const uint64_t completion = visit.completion;
    const unsigned expected_job = options_.corrupt == "id" && visit.stimulus.name.rfind("000-", 0) == 0
                                      ? visit.job ^ 0x200 : visit.job;
    const unsigned passes = std::min(visit.stats.passes, 255u), overflows = std::min(visit.stats.overflows, 65535u);
    checks_.expect("rtl.id", completion_job(completion) == expected_job, where,
                   format("completion for %s, job was %s", job_text(completion_job(completion)).c_str(),
                          job_text(expected_job).c_str()));
    checks_.expect("rtl.flags", completion_flags(completion) == visit.stats.flags, where,
                   format("flags 0x%02x, expected 0x%02x", completion_flags(completion), visit.stats.flags));
    checks_.expect("rtl.passes", completion_passes(completion) == passes, where,
                   format("passes %u, expected %u", completion_passes(completion), passes));
    checks_.expect("rtl.overflows", completion_overflows(completion) == overflows, where,
                   format("overflows %u, expected %u", completion_overflows(completion), overflows));

    const Stimulus &intent = visit.stimulus;
    if (intent.want_flags >= 0)
        checks_.expect("rtl.scenario", completion_flags(completion) == unsigned(intent.want_flags), where,
                       format("flags 0x%02x, region built for 0x%02x", completion_flags(completion), intent.want_flags));
    if (intent.want_queue == QueueIntent::clean)
        checks_.expect("rtl.scenario", completion_passes(completion) == 2 && completion_overflows(completion) == 0, where,
                       format("passes %u overflows %u, region built for 2 and 0", completion_passes(completion),
                              completion_overflows(completion)));
    if (intent.want_queue == QueueIntent::overflow)
        checks_.expect("rtl.scenario", completion_passes(completion) > 2 && completion_overflows(completion) > 0, where,
                       format("passes %u overflows %u, region built to overflow", completion_passes(completion),
                              completion_overflows(completion)));

    // cycles from the last load beat to the first store beat, reported only
    if (visit.measured && visit.first_store_cycle > visit.load_end_cycle && visit.load_end_cycle >= 0) {
        const long measured = visit.first_store_cycle - visit.load_end_cycle;
        const long difference = measured - long(visit.stats.cycles);
        const long tolerance = long(visit.stats.cycles) / 50 + 600;
        cycles_.lowest = cycles_.compared ? std::min(cycles_.lowest, difference) : difference;
        cycles_.highest = cycles_.compared ? std::max(cycles_.highest, difference) : difference;
        cycles_.compared++;
        cycles_.sum += double(difference);
        if (std::labs(difference) > tolerance) {
            cycles_.outside++;
            std::printf("  cycles %s: engine %ld, model %lu (%+ld, tolerance %ld)\n", where.c_str(), measured,
                        visit.stats.cycles, difference, tolerance);
        }
        if (std::labs(difference) > std::labs(cycles_.worst)) {
            cycles_.worst = difference;
            cycles_.worst_name = where;
        }
    }
    (void)segment;
}

void Bench::cycle_summary() const
{
    if (cycles_.compared == 0) {
        std::printf("cycles: no visit measured\n");
        return;
    }
    std::printf("cycles: %ld visits measured, %ld outside 2%% + 600 of the model, difference %+ld to %+ld, "
                "mean %+.0f, worst %s\n",
                cycles_.compared, cycles_.outside, cycles_.lowest, cycles_.highest,
                cycles_.sum / double(cycles_.compared), cycles_.worst_name.c_str());
}

// stimulus plan

std::vector<Stimulus> directed_regions(Random &rng)
{
    std::vector<Stimulus> list;
    list.push_back(make_clamp_r1());
    list.push_back(make_no_rise_r2(rng));
    list.push_back(make_no_rise_r2(rng));
    for (int side = 0; side < 8; side++) {
        list.push_back(make_flag_alone(side, false, rng));
        list.push_back(make_flag_alone(side, true, rng));
    }
    list.push_back(make_ring_rise_no_raise(rng));
    list.push_back(make_ring_rise_no_raise(rng));
    list.push_back(make_hooks_r4(300, rng));
    list.push_back(make_hooks_r4(572, rng));
    list.push_back(make_hooks_one_subqueue_r4(40, 2));
    list.push_back(make_hooks_one_subqueue_r4(32, 6));
    list.push_back(make_halo_only_r6(false));
    list.push_back(make_halo_only_r6(true));
    list.push_back(make_halo_beside_hooks_r6(24, 3));
    list.push_back(make_frame_edge(rng, 3, region_width - 1, region_height - 1));
    list.push_back(make_frame_edge(rng, 0, tile_width, tile_height));
    list.push_back(make_frame_edge(rng, 3, 8, 2));
    list.push_back(make_frame_edge(rng, 0, 72, 36));
    list.push_back(make_frame_edge(rng, 1, 72, region_height - 1));
    list.push_back(make_frame_edge(rng, 2, region_width - 1, 1));
    list.push_back(make_flat(0, 0, "flat-0"));
    list.push_back(make_flat(255, 255, "flat-255"));
    list.push_back(make_flat(255, 0, "flat-255-marker-0"));
    list.push_back(make_flat(128, 37, "flat-128-marker-37"));
    list.push_back(make_halo_flood(255, 255));
    list.push_back(make_halo_flood(100, 60));
    list.push_back(make_halo_flood(255, 0));
    list.push_back(make_extremes(rng));
    list.push_back(make_extremes(rng));
    list.push_back(make_sparse_seeds(rng));
    list.push_back(make_sparse_seeds(rng));
    list.push_back(make_domes(rng));
    list.push_back(make_domes(rng));
    list.push_back(make_random(rng));
    list.push_back(make_random(rng));
    list.push_back(make_maze(rng));
    list.push_back(make_maze(rng));
    return list;
}

Segment segment_of(Bench &bench, const std::string &name, const Traffic &traffic, std::vector<Stimulus> regions)
{
    Segment segment;
    segment.name = name;
    segment.traffic = traffic;
    const bool measured = !traffic.overlap && traffic.load_idle == 0 && traffic.store_stall == 0;
    for (Stimulus &stimulus : regions) {
        Visit *visit = bench.prepare(std::move(stimulus));
        visit->measured = measured;
        segment.visits.push_back(visit);
    }
    return segment;
}

std::vector<Stimulus> random_regions(Random &rng, int count)
{
    std::vector<Stimulus> list;
    for (int k = 0; k < count; k++)
        list.push_back(make_random_mix(rng));
    return list;
}

int parse(int argc, char **argv, Options &options)
{
    for (int k = 1; k < argc; k++) {
        const std::string argument = argv[k];
        auto value = [&](const char *prefix) -> const char * {
            const size_t length = std::strlen(prefix);
            return argument.compare(0, length, prefix) == 0 ? argv[k] + length : nullptr;
        };
        if (const char *text = value("--seed="))
            options.seed = std::strtoull(text, nullptr, 0);
        else if (const char *text = value("--random="))
            options.random_visits = std::atoi(text);
        else if (const char *text = value("--soak="))
            options.soak_visits = std::atoi(text);
        else if (const char *text = value("--corrupt="))
            options.corrupt = text;
        else if (const char *text = value("--tamper="))
            options.tamper = text;
        else if (argument == "--short")
            options.short_run = true;
        else if (argument == "--empty")
            options.empty = true;
        else if (argument == "--list")
            options.list = true;
        else if (argument.compare(0, 2, "+v") == 0)
            continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[k]);
            return 2;
        }
    }
    static const char *const corruptions[] = {"", "model", "model_raised", "model_flags", "j", "flags",
                                              "passes", "overflows", "id", "scenario"};
    static const char *const tampers[] = {"", "ready_in_reset", "valid_in_reset", "store_without_job",
                                          "done_without_job", "early_done", "hold", "third_job", "assertion",
                                          "stall", "no_reset", "no_overlap", "no_stall", "no_eager",
                                          "early_load"};
    if (std::find_if(std::begin(corruptions), std::end(corruptions),
                     [&](const char *name) { return options.corrupt == name; }) == std::end(corruptions) ||
        std::find_if(std::begin(tampers), std::end(tampers),
                     [&](const char *name) { return options.tamper == name; }) == std::end(tampers)) {
        std::fprintf(stderr, "unknown --corrupt or --tamper value\n");
        return 2;
    }
    return 0;
}

} // namespace

int main(int argc, char **argv)
{
    Options options;
    if (parse(argc, argv, options))
        return 2;
    Checks checks(options.report_limit);
    Bench bench(options, checks);
    Random rng(options.seed * 7919 + 17);

    Traffic sequential;
    sequential.overlap = false;
    Traffic back_to_back;
    back_to_back.eager_load = true;
    Traffic stalls;
    stalls.job_idle = 0.3;
    stalls.load_idle = 0.5;
    stalls.store_stall = 0.7;
    stalls.done_stall = 0.7;
    Traffic bursty;
    bursty.eager_load = true;
    bursty.load_idle = 0.05;
    bursty.store_stall = 0.2;
    bursty.done_stall = 0.95;
    Traffic light;
    light.load_idle = 0.3;
    light.store_stall = 0.5;
    light.done_stall = 0.5;

    std::vector<Segment> plan;

    // power-on reset, then the first job in the first cycle after it
    std::vector<Stimulus> directed = directed_regions(rng);
    if (options.short_run)
        directed.resize(6);
    plan.push_back(segment_of(bench, "directed-sequential", sequential, directed));
    plan.back().resets.push_back({0, Phase::start, 0, 8});
    if (!options.short_run)
        plan.push_back(segment_of(bench, "directed-overlapped-stalls", light, directed_regions(rng)));

    // resets in every phase of a job, each followed by a job offered in the first cycle after it
    struct ResetCase {
        const char *name;
        Phase phase;
        int visit;
        double at;
        int length;
        Traffic traffic;
    };
    const ResetCase reset_cases[] = {
        {"reset-mid-load", Phase::load, 0, 1500, 4, back_to_back},
        {"reset-mid-raster", Phase::process, 0, 3000, 1, back_to_back},
        {"reset-mid-drain", Phase::process, 0, -0.8, 7, sequential},
        {"reset-mid-store", Phase::store, 0, 2000, 3, stalls},
        {"reset-done-pending", Phase::done, 0, 5, 2, back_to_back},
        {"reset-second-loading", Phase::load, 1, 100, 10, back_to_back},
    };
    for (const ResetCase &reset : reset_cases) {
        std::vector<Stimulus> regions;
        regions.push_back(reset.at < 0 ? make_maze(rng) : make_domes(rng));
        regions.push_back(make_random_mix(rng));
        regions.push_back(make_random_mix(rng));
        regions.push_back(make_domes(rng));
        Segment segment = segment_of(bench, reset.name, reset.traffic, regions);
        long at = long(reset.at);
        if (reset.at < 0) {
            // inside the drain, by the model's count of scan and drain cycles
            const mr_visit_stats &stats = segment.visits[0]->stats;
            at = std::max(long(-reset.at * double(stats.cycles)), 2L * tile_width * tile_height + 50);
        }
        segment.resets.push_back({reset.visit, reset.phase, at, reset.length});
        plan.push_back(segment);
    }

    // random visits under four kinds of traffic
    const int random_visits = options.short_run ? 5 : options.random_visits + options.soak_visits;
    const int share = random_visits / 5;
    plan.push_back(segment_of(bench, "random-back-to-back", back_to_back, random_regions(rng, random_visits - 4 * share)));
    plan.push_back(segment_of(bench, "random-stalls", stalls, random_regions(rng, share)));
    plan.push_back(segment_of(bench, "random-sequential", sequential, random_regions(rng, share)));
    plan.push_back(segment_of(bench, "random-bursty", bursty, random_regions(rng, share)));
    plan.push_back(segment_of(bench, "random-light", light, random_regions(rng, share)));

    if (options.empty)
        plan.clear();
    for (Segment &segment : plan)
        bench.run(segment);

    checks.expect("bench.ran", bench.visits_checked() > 0, "all", "no visit was compared");
    bench.cycle_summary();
    checks.summary();
    std::printf("%ld passed, %ld failed\n", checks.passed(), checks.failed());
    return checks.failed() == 0 ? 0 : 1;
}
