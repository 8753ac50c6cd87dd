# ============================================================
# sim.mk : testbench runs in Verilator and Poppy
# ============================================================

SIM_BUILD  ?= build/tb
SIM_JOBS   ?= 4
SIM_SEED   ?= 1
SIM_PERIOD ?= 1.111
SIM_RTL    ?= rtl/btbpf.v $(filter-out rtl/btbpf.v,$(sort $(wildcard rtl/*.v)))
SIM_MODELS ?= $(sort $(wildcard tb/models/*.v))
SIM_BENCH  ?= model/btbpf_model.sv tb/btbpf_tb.sv
SIM_FILES   = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# One entry per run, plusargs joined by commas
SIM_RUNS ?= test=workload test=latency test=random,seed=1 test=random,seed=2 \
            test=review test=resets test=backpressure test=apb test=crossings test=hazards \
            test=duplicate_rate

# Runs every entry of SIM_RUNS with the command in $(1), logs into $(2). Lines from the
# simulator itself start with '- ' and may follow the bench's last line.
define sim_each_run
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^(BENCH|FIGURE)' $$log | tail -1); \
	  printf '%-22s %6.2f s  %s\n' "$$run" "$$seconds" "$$last"; \
	  grep -h '^FIGURE' $$log | sed 's/^/                       /'; \
	  grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log || status=1; \
	done; exit $$status
endef

# ------------------------------------------------------------
# Verilator
# ------------------------------------------------------------

# The bench's main process becomes one C++ function of over 100,000 lines, which takes the
# compiler about twenty minutes to optimize. Unoptimized it builds in two, and the runs
# still take seconds.
VERILATOR_FLAGS = --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module btbpf_tb \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(SIM_BUILD)/verilator/btbpf_tb: $(SIM_FILES)
	mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator -o btbpf_tb $(SIM_FILES) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator/build.log; exit 1; }

.PHONY: sim-verilator
sim-verilator: $(SIM_BUILD)/verilator/btbpf_tb
	$(call sim_each_run,$(SIM_BUILD)/verilator/btbpf_tb,$(SIM_BUILD)/verilator)

# ------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------

$(SIM_BUILD)/poppy/files.f: $(SIM_FILES)
	mkdir -p $(SIM_BUILD)/poppy
	printf '%s\n' --timescale 1ns/1ps $(SIM_FILES) > $@

.PHONY: sim-poppy
sim-poppy: $(SIM_BUILD)/poppy/files.f
	$(call sim_each_run,poppy sim -f $(SIM_BUILD)/poppy/files.f --top btbpf_tb --seed $(SIM_SEED),$(SIM_BUILD)/poppy)
