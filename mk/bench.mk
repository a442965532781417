# TESTBENCH
BENCH_DIR ?= build/bench
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_INC := $(shell python3 -c "import json; print(' '.join('-I' + path for path in json.load(open('design.json'))['bench']['inc']))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_MODELS := $(filter-out $(BENCH_RTL),$(wildcard rtl/models/*.sv)) tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: bench model-check

$(BENCH_DIR)/slc_tb: design.json $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(wildcard tb/*.svh)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 $(BENCH_INC) \
	  --top-module slc_tb -Mdir $(BENCH_DIR)/obj -o ../slc_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# Each run's plusargs come from design.json, with the first clock's period added last as the sign-off does.
bench: $(BENCH_DIR)/slc_tb
	@python3 -c "import json; [print(entry) for entry in json.load(open('design.json'))['bench']['plusargs']]" > $(BENCH_DIR)/runs.txt
	@status=0; while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/slc_tb $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v -E '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %-5s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

model-check:
	python3 model/slc_model.py
	python3 scripts/gen_cases.py --check
