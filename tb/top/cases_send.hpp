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

BenchConfig short_rto_config(BenchConfig config);
BenchConfig slow_read_config(BenchConfig config);
BenchConfig relock_config(BenchConfig config);
void short_rto_departure(TopBench& bench);
void slow_read_short_rto(TopBench& bench);
void short_rto_relock(TopBench& bench);

BenchConfig sustained_config(BenchConfig config);
void wire_sustained_small(TopBench& bench);

void gtx_reset_lost_frames(TopBench& bench);
BenchConfig link_losses_config(BenchConfig config);
void link_losses_16(TopBench& bench);

}  // namespace tb
