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
	check-reset check-reset-bad check-hold-area check-slvt check-ir-sum check-ir-sum-bad check-metrics-bad

check-misc: check-scan check-reset check-hold-area check-slvt check-ir-sum
check-misc-bad: check-scan-bad check-reset-bad check-metrics-bad check-ir-sum-bad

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

# Static IR drop over both levels, fed from the die's M8 rows. The top's
# ir check takes its M7 straps as ideal sources and puts each partition's
# current on one node, so the drop from the rows along the straps to the
# partitions' pins is solved here, and each level's own figure below the
# straps is added. IR_M8_PITCH is the row pitch of each supply net that the
# tile needs (doc/integration.rst); the sweep is reported, not judged.
IR_OUT := $(MISC_OUT)/ir_straps
IR_M8_PITCH ?= 10.8
IR_M8_SWEEP ?= 5.4 16.2 21.6 32.4 50
IR_CASE := tests/cases/ir_straps
ir_straps_run = python3 checks/ir_straps.py --top-shapes $(1)/top.txt --partition-cells $(2)/partition.txt \
	--top-ir $(3)/ir --partition-ir $(4)/ir --top-report $(3)/report.json --partition-report $(5) \
	--top-db $(6) --partition-db $(7)

check-ir-sum:
	mkdir -p $(IR_OUT)
	for level in top partition; do \
	    database=$(TOP)/$(METRIC_DB); test $$level = partition && database=$(PP)/$(METRIC_DB); \
	    IR_LEVEL=$$level IR_DB=$$database IR_SHAPES=$(IR_OUT)/$$level.txt \
	        openroad -no_init -exit checks/ir_straps.tcl > $(IR_OUT)/$$level.log 2>&1 \
	        || { tail -n 20 $(IR_OUT)/$$level.log; exit 1; }; \
	    echo "digest $$(sha256sum $$database | cut -d' ' -f1)" >> $(IR_OUT)/$$level.txt; \
	done
	$(call ir_straps_run,$(IR_OUT),$(IR_OUT),$(SIGNOFF_OUT)/group_switch,$(SIGNOFF_OUT)/port_pair,$(SIGNOFF_OUT)/port_pair/report.json,$(TOP)/$(METRIC_DB),$(PP)/$(METRIC_DB)) \
	    --pitch $(IR_M8_PITCH) --sweep $(IR_M8_SWEEP) > $(IR_OUT)/report.txt; \
	    status=$$?; cat $(IR_OUT)/report.txt; exit $$status

# The case is one strap of each net over a partition copy and a top cell,
# with figures worked by hand: fed from one row 10.1 um below the
# partition's via, the copy's pin reads 36.82 mV on VDD (fail); with rows
# every 5 um, 6.13 mV (pass). A report of another database must fail too.
check-ir-sum-bad:
	mkdir -p $(IR_OUT)
	$(call ir_straps_run,$(IR_CASE),$(IR_CASE),$(IR_CASE)/top,$(IR_CASE)/partition,$(IR_CASE)/partition_report.json,$(IR_CASE)/top_db.txt,$(IR_CASE)/partition_db.txt) \
	    --pitch 200 --phases 1 > $(IR_OUT)/bad_pitch.log 2>&1 || true
	$(call ir_straps_run,$(IR_CASE),$(IR_CASE),$(IR_CASE)/top,$(IR_CASE)/partition,$(IR_CASE)/partition_report.json,$(IR_CASE)/top_db.txt,$(IR_CASE)/partition_db.txt) \
	    --pitch 5 --phases 1 > $(IR_OUT)/good_pitch.log 2>&1 || true
	$(call ir_straps_run,$(IR_CASE),$(IR_CASE),$(IR_CASE)/top,$(IR_CASE)/partition,$(IR_CASE)/stale_report.json,$(IR_CASE)/top_db.txt,$(IR_CASE)/partition_db.txt) \
	    --pitch 5 --phases 1 > $(IR_OUT)/bad_report.log 2>&1 || true
	cat $(IR_OUT)/bad_pitch.log $(IR_OUT)/good_pitch.log $(IR_OUT)/bad_report.log
	@grep -q '^FAIL VDD M8 pitch 200 um .*partition pins 36.82 mV' $(IR_OUT)/bad_pitch.log \
	    && grep -q '^ir_straps: FAIL 2 rails over the limit' $(IR_OUT)/bad_pitch.log \
	    && grep -q '^ok   VDD M8 pitch 5 um .*partition pins 6.13 mV' $(IR_OUT)/good_pitch.log \
	    && grep -q '^ir_straps: PASS' $(IR_OUT)/good_pitch.log \
	    && grep -q '^ir_straps: FAIL .*stale_report.json was not made from' $(IR_OUT)/bad_report.log \
	    && echo "strap drop case rejected and solved as expected"

# The case holds one buffer under each hold-buffer name. With the
# repair_timing name alone it would pass at 7.14%.
check-metrics-bad:
	mkdir -p $(MISC_OUT)
	python3 checks/metrics.py hold --level case=tests/cases/metrics_bad.def > $(MISC_OUT)/metrics_bad.log 2>&1 || true
	python3 checks/metrics.py slvt --level case=tests/cases/metrics_bad.def >> $(MISC_OUT)/metrics_bad.log 2>&1 || true
	grep -E '^FAIL' $(MISC_OUT)/metrics_bad.log
	@test "$$(grep -c '^metrics [a-z]*: FAIL' $(MISC_OUT)/metrics_bad.log)" -eq 2 \
	    && grep -q '^FAIL case: 4 hold buffers' $(MISC_OUT)/metrics_bad.log \
	    && grep -q '^FAIL case: 3 of 9 cells are SLVT' $(MISC_OUT)/metrics_bad.log \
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
