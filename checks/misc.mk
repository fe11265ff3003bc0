# Scan, reset and area checks, included by the Makefile

PP ?= build/port_pair
TOP ?= build/group_switch
MISC_OUT ?= build/checks
SIGNOFF_OUT ?= build/signoff

# Final files by default. SCAN_NETLIST may also name a database
# (3_place.odb), whose netlist the scan check then writes itself.
SCAN_NETLIST ?= 6_final.v
METRIC_DB ?= 6_final.odb

RESET_RTL := rtl/gsw_pkg.sv $(filter-out rtl/gsw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCAN_MODELS := --model sim/fakeregfile_128x64.sv --model sim/fakeram_256x64.sv
SCAN_PARTITIONS := --partition u_pair_term:0 --partition u_pair_ring_a:8 \
	--partition u_pair_ring_b:16 --partition u_pair_global:24

.PHONY: check-misc check-misc-bad check-scan check-scan-pp check-scan-top check-scan-bad \
	check-reset check-reset-bad check-hold-area check-slvt check-ir-sum check-metrics-bad

check-misc: check-scan check-reset check-hold-area check-slvt check-ir-sum
check-misc-bad: check-scan-bad check-reset-bad check-metrics-bad

# Scan shift through every chain
check-scan: check-scan-pp check-scan-top

check-scan-pp:
	python3 checks/scan_shift.py --top port_pair --netlist $(PP)/$(SCAN_NETLIST) \
	    --chains $(PP)/scan_chains.txt $(SCAN_MODELS) --work $(MISC_OUT)/scan_port_pair

check-scan-top:
	python3 checks/scan_shift.py --top group_switch --netlist $(TOP)/$(SCAN_NETLIST) \
	    --netlist $(PP)/$(SCAN_NETLIST) --chains $(TOP)/scan_chains.txt $(SCAN_PARTITIONS) \
	    --partition-chains $(PP)/scan_chains.txt $(SCAN_MODELS) --work $(MISC_OUT)/scan_group_switch

check-scan-bad:
	mkdir -p $(MISC_OUT)
	python3 checks/scan_shift.py --top scan_case --netlist tests/cases/scan_broken.v \
	    --chains tests/cases/scan_broken_chains.txt --work $(MISC_OUT)/scan_bad \
	    > $(MISC_OUT)/scan_bad.log 2>&1 || true
	grep -E '^FAIL' $(MISC_OUT)/scan_bad.log
	@grep -q '^FAIL chain 1 ' $(MISC_OUT)/scan_bad.log && ! grep -q '^FAIL chain 0 ' $(MISC_OUT)/scan_bad.log \
	    && echo "broken chain rejected as expected"

# Four-state reset
# Icarus warns about the straps and about constant selects in always_comb,
# so its messages go to a log. It cannot compile the arbiter's concurrent
# assertion, which the bench checks under Verilator, so only the assertions
# that it supports are kept.
check-reset:
	mkdir -p $(MISC_OUT)/reset
	iverilog -g2012 -gsupported-assertions -o $(MISC_OUT)/reset/bench.vvp -s reset_xcheck $(RESET_RTL) sim/*.sv \
	    checks/scan_shift.cells.v checks/reset_xcheck.sv > $(MISC_OUT)/reset/compile.log 2>&1 \
	    || { cat $(MISC_OUT)/reset/compile.log; exit 1; }
	vvp -n $(MISC_OUT)/reset/bench.vvp > $(MISC_OUT)/reset/run.log 2>&1 || { cat $(MISC_OUT)/reset/run.log; exit 1; }
	grep '^reset_xcheck:' $(MISC_OUT)/reset/run.log
	@grep -q '^reset_xcheck: PASS' $(MISC_OUT)/reset/run.log && ! grep -q 'FAIL' $(MISC_OUT)/reset/run.log

check-reset-bad:
	mkdir -p $(MISC_OUT)/reset_bad
	iverilog -g2012 -gsupported-assertions -o $(MISC_OUT)/reset_bad/bench.vvp -s reset_xcheck -s reset_unreset_register \
	    $(RESET_RTL) sim/*.sv checks/scan_shift.cells.v checks/reset_xcheck.sv \
	    tests/cases/reset_unreset_register.sv > $(MISC_OUT)/reset_bad/compile.log 2>&1 \
	    || { cat $(MISC_OUT)/reset_bad/compile.log; exit 1; }
	vvp -n $(MISC_OUT)/reset_bad/bench.vvp > $(MISC_OUT)/reset_bad/run.log 2>&1 || true
	grep '^reset_xcheck:' $(MISC_OUT)/reset_bad/run.log
	@grep -q '^reset_xcheck: FAIL ahb_hreadyout is X' $(MISC_OUT)/reset_bad/run.log \
	    && echo "register without reset rejected as expected"

# Hold buffers, SLVT share and IR drop summed over the levels
check-hold-area:
	python3 checks/metrics.py hold --level port_pair=$(PP)/$(METRIC_DB) \
	    --level group_switch=$(TOP)/$(METRIC_DB) --copies port_pair=4

check-slvt:
	python3 checks/metrics.py slvt --level port_pair=$(PP)/$(METRIC_DB) \
	    --level group_switch=$(TOP)/$(METRIC_DB) --copies port_pair=4

# The top's ir check puts each partition's whole current on one node, so
# the top's own drop is read from its node voltages without those nodes
# (runs/signoff.rst).
check-ir-sum:
	python3 checks/metrics.py ir --report port_pair=$(SIGNOFF_OUT)/port_pair/report.json \
	    --grid group_switch=$(SIGNOFF_OUT)/group_switch/ir --exclude 'u_pair_*'

check-metrics-bad:
	mkdir -p $(MISC_OUT)
	python3 checks/metrics.py hold --level case=tests/cases/metrics_bad.def > $(MISC_OUT)/metrics_bad.log 2>&1 || true
	python3 checks/metrics.py slvt --level case=tests/cases/metrics_bad.def >> $(MISC_OUT)/metrics_bad.log 2>&1 || true
	python3 checks/metrics.py ir --report port_pair=tests/cases/metrics_ir_over.json \
	    --report group_switch=tests/cases/metrics_ir_over.json >> $(MISC_OUT)/metrics_bad.log 2>&1 || true
	python3 checks/metrics.py ir --report port_pair=tests/cases/metrics_ir_missing.json \
	    --report group_switch=tests/cases/metrics_ir_over.json >> $(MISC_OUT)/metrics_bad.log 2>&1 || true
	python3 checks/metrics.py ir --grid case=tests/cases/metrics_ir_grid/ir --exclude 'u_pair_*' \
	    >> $(MISC_OUT)/metrics_bad.log 2>&1 || true
	grep -E '^FAIL' $(MISC_OUT)/metrics_bad.log
	@test "$$(grep -c '^metrics [a-z]*: FAIL' $(MISC_OUT)/metrics_bad.log)" -eq 5 \
	    && grep -q '^FAIL VDD: case 4.762% = 4.762%' $(MISC_OUT)/metrics_bad.log \
	    && grep -q '^FAIL case: 3 hold buffers' $(MISC_OUT)/metrics_bad.log \
	    && grep -q '^FAIL case: 3 of 8 cells are SLVT' $(MISC_OUT)/metrics_bad.log \
	    && grep -q '^FAIL VDD: ' $(MISC_OUT)/metrics_bad.log \
	    && grep -q 'drop/VSS has no figure' $(MISC_OUT)/metrics_bad.log \
	    && echo "bad metric inputs rejected as expected"

# The partition view's constraint tables (flow/lib_slew_tables.py): two
# views of a small case joined with corrections and output arrivals give the
# expected tables, and views that differ outside their constraints, a missing
# correction or a missing arrival stop the joiner.
LIB_CASES := tests/cases/lib_tables
.PHONY: check-lib-tables
check-lib-tables:
	mkdir -p $(MISC_OUT)/lib_tables
	python3 flow/lib_slew_tables.py $(MISC_OUT)/lib_tables/plain.lib 0 $(LIB_CASES)/slew0.lib 320 $(LIB_CASES)/slew320.lib
	python3 flow/lib_slew_tables.py --corrections $(LIB_CASES)/corrections.txt \
	    --output-arrivals $(LIB_CASES)/arrivals.txt $(MISC_OUT)/lib_tables/moved.lib \
	    0 $(LIB_CASES)/slew0.lib 320 $(LIB_CASES)/slew320.lib
	{ grep 'values(' $(MISC_OUT)/lib_tables/plain.lib; echo --; grep 'values(' $(MISC_OUT)/lib_tables/moved.lib; } \
	    | diff $(LIB_CASES)/expected.txt -
	grep -q 'constraint(input_slew_constraint)' $(MISC_OUT)/lib_tables/moved.lib
	! python3 flow/lib_slew_tables.py $(MISC_OUT)/lib_tables/bad.lib 0 $(LIB_CASES)/slew0.lib \
	    320 $(LIB_CASES)/slew320_other_table.lib
	! python3 flow/lib_slew_tables.py --corrections $(LIB_CASES)/corrections_missing.txt \
	    $(MISC_OUT)/lib_tables/bad.lib 0 $(LIB_CASES)/slew0.lib 320 $(LIB_CASES)/slew320.lib
	! python3 flow/lib_slew_tables.py --corrections $(LIB_CASES)/corrections.txt \
	    --output-arrivals $(LIB_CASES)/arrivals_missing.txt \
	    $(MISC_OUT)/lib_tables/bad.lib 0 $(LIB_CASES)/slew0.lib 320 $(LIB_CASES)/slew320.lib
	@echo "lib tables: joined as expected; mismatched views, a missing correction and a missing arrival rejected"
