// Send and timer cases
#pragma once
#include "top_bench.hpp"

namespace tb {

BenchConfig grant_wait_config(BenchConfig config);
void grant_wait_backlog(TopBench& bench);

BenchConfig answer_config(BenchConfig config);
void sends_after_done(TopBench& bench);
void sends_after_abort(TopBench& bench);

BenchConfig probe_config(BenchConfig config);
void probe_after_departure(TopBench& bench);

BenchConfig round_trip_config(BenchConfig config);
void wire_at_round_trip(TopBench& bench);

}  // namespace tb
