// Scheduler unit test runner
#include "runner.hpp"
#include "verilated.h"

int main(int argc, char** argv) { return unit::run_all(argc, argv, "sched-test"); }
