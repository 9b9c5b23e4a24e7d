# Testbench

TB_BUILD ?= build/tb
TB_PERIOD_NS ?= 0.889
TB_JOBS ?= 4
TB_RUNS := workload resets protocol back_to_back overwrite degenerate gaps pass_gaps ties single full_count

# The clock gate cell model and the primitive it uses come from the kit, never from the repository
TB_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELL_MODELS = $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
TB_SOURCES = $(sort $(wildcard rtl/*.sv)) sim/fakeram_256x128.v tb/homer_acq_tb.sv
TB_BINARY = $(TB_BUILD)/obj/Vhomer_acq_tb

.PHONY: bench bench-one bench-build

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) tb/tb.mk
	@test -n "$(FLOW_HOME)" || { echo "tb: FLOW_HOME is not set"; exit 1; }
	@for file in $(TB_CELL_MODELS); do test -f $$file || { echo "tb: missing $$file"; exit 1; }; done
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module homer_acq_tb -j $(TB_JOBS) --Mdir $(TB_BUILD)/obj \
	  $(TB_SOURCES) $(TB_CELL_MODELS) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# Run entries and judge each by its log: the last bench line must be BENCH PASS
define tb_runs
mkdir -p $(TB_BUILD)/logs; \
failed=0; \
total_start=$$(date +%s.%N); \
for run in $(1); do \
  log=$(TB_BUILD)/logs/$$run.log; \
  start=$$(date +%s.%N); \
  timeout 600 $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
    printf 'PASS  %-13s %6.1f s\n' $$run $$seconds; \
  else \
    printf 'FAIL  %-13s %6.1f s  exit %s, see %s\n' $$run $$seconds $$status $$log; \
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; \
    failed=$$((failed + 1)); \
  fi; \
done; \
printf 'total %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi
endef

bench: $(TB_BINARY)
	@$(call tb_runs,$(TB_RUNS))
	@echo "bench: all $(words $(TB_RUNS)) runs passed"

bench-one: $(TB_BINARY)
	@test -n "$(RUN)" || { echo "tb: give RUN=name, one of: $(TB_RUNS)"; exit 1; }
	@$(call tb_runs,$(RUN))
