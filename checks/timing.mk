# Flat timing, clock report, latency match and clock-pin slew

TIMING_MK := $(lastword $(MAKEFILE_LIST))

PP ?= build/port_pair
TOP ?= build/group_switch
CHECKS_BUILD ?= build/checks
FLAT ?= $(CHECKS_BUILD)/flat
FLAT_THREADS ?= 1
FLAT_FLAVOURS ?= LVT RVT SLVT
export FLOW_HOME ?= /opt/orfs/flow

# Inputs, with CORNER in place of the corner name
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_PP_NETLIST ?= $(PP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final_CORNER.spef
FLAT_PP_SPEF ?= $(PP)/6_final_CORNER.spef
FLAT_SDC ?= constraints/group_switch.sdc
FLAT_PP_SDC ?= constraints/port_pair.sdc
FLAT_PUBLISHED ?= $(PP)/port_pair_clock_CORNER.txt

FLAT_TIMING_SESSIONS := SS_func SS_shift FF_func FF_shift
FLAT_CLOCK_SESSIONS := SS_func FF_func
FLAT_ALONE_SESSIONS := SS_partition FF_partition
FLAT_SLEW_SESSIONS := SS_func SS_shift TT_func TT_shift FF_func FF_shift
FLAT_SCRIPTS := checks/flat_timing.tcl flow/kit.tcl

flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))
flat_inputs = $(subst CORNER,$(call flat_corner,$(1)),$(FLAT_PP_NETLIST) $(FLAT_PP_SPEF) \
	$(if $(filter partition,$(call flat_mode,$(1))),$(FLAT_PP_SDC),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SDC)))
flat_logs = $(foreach session,$(1),$(FLAT)/$(session)/session.log)

# A session reruns when one of its inputs changes size or date.
.PRECIOUS: $(FLAT)/%/inputs
$(FLAT)/%/inputs: FORCE
	@mkdir -p $(@D)
	@for file in $(call flat_inputs,$*); do \
		[ -r $$file ] || { echo "FAIL flat session $*: $$file is missing"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $(call flat_inputs,$*) $(FLAT_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flat_alone = $(filter partition,$(call flat_mode,$(1)))
flat_environment = OUT_DIR=$(FLAT)/$(1) CORNER=$(call flat_corner,$(1)) THREADS=$(FLAT_THREADS) FLAVOURS="$(FLAT_FLAVOURS)" \
	PP_NETLIST=$(FLAT_PP_NETLIST) PP_SPEF=$(subst CORNER,$(call flat_corner,$(1)),$(FLAT_PP_SPEF)) \
	$(if $(call flat_alone,$(1)),LEVEL=partition MODE=func SDC_FILE=$(FLAT_PP_SDC), \
	LEVEL=tile MODE=$(call flat_mode,$(1)) SDC_FILE=$(FLAT_SDC) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	TOP_SPEF=$(subst CORNER,$(call flat_corner,$(1)),$(FLAT_TOP_SPEF)))

$(FLAT)/%/session.log: $(FLAT)/%/inputs
	cd $(CURDIR) && $(call flat_environment,$*) /usr/bin/time -f '%e s, %M kB' -o $(@D)/session.time \
	sta -no_init -exit checks/flat_timing.tcl > $@.tmp 2>&1 \
	|| { tail -n 20 $@.tmp; echo "FAIL flat session $*: sta stopped, see $@.tmp"; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@

.PHONY: FORCE check-flat check-flat-timing check-clock-report check-clock-latency check-clock-slew check-port-registers
FORCE:

check-flat: check-flat-timing check-clock-report check-clock-latency check-clock-slew check-port-registers

check-flat-timing: $(call flat_logs,$(FLAT_TIMING_SESSIONS))
	tclsh checks/flat_timing.tcl $(FLAT) $(FLAT_TIMING_SESSIONS)

# Writes the clock report, $(FLAT)/clock_report.rst
check-clock-report: $(call flat_logs,$(FLAT_CLOCK_SESSIONS))
	tclsh checks/clock_report.tcl insertion $(FLAT) $(FLAT)/clock_report.rst $(FLAT_CLOCK_SESSIONS)

check-clock-latency: $(call flat_logs,$(FLAT_CLOCK_SESSIONS) $(FLAT_ALONE_SESSIONS))
	tclsh checks/clock_report.tcl latency $(FLAT) $(FLAT_PUBLISHED) $(FLAT)/clock_latency.rst $(FLAT_CLOCK_SESSIONS)

check-clock-slew: $(call flat_logs,$(FLAT_SLEW_SESSIONS))
	tclsh checks/clock_report.tcl slew $(FLAT) $(FLAT_SLEW_SESSIONS)

check-port-registers: $(call flat_logs,$(FLAT_CLOCK_SESSIONS))
	tclsh checks/clock_report.tcl ports $(FLAT) $(FLAT_CLOCK_SESSIONS)

# Bad inputs
# Each check runs on the small cases under tests/cases and must fail with
# its own FAIL line.
BAD := $(CHECKS_BUILD)/bad
BAD_CASE = FLAT_TOP_NETLIST=tests/cases/flat_bad_top.v FLAT_PP_NETLIST=tests/cases/flat_bad_pair.v \
	FLAT_TOP_SPEF=tests/cases/flat_bad_top.spef FLAT_PP_SPEF=tests/cases/flat_bad_pair.spef \
	FLAT_SDC=tests/cases/flat_bad.sdc FLAT_PP_SDC=tests/cases/flat_bad_pair.sdc \
	FLAT_PUBLISHED=tests/cases/clock_bad_latency_CORNER.txt FLAT_FLAVOURS=RVT

# $(call expect_fail,NAME,TARGET,FAIL_PATTERN[,MORE_VARIABLES])
expect_fail = mkdir -p $(BAD) && \
	if $(MAKE) --no-print-directory -f $(TIMING_MK) $(2) FLAT=$(BAD)/$(1) $(BAD_CASE) $(4) > $(BAD)/$(1).log 2>&1; then \
		echo "FAIL $(2) passed the bad case, see $(BAD)/$(1).log"; exit 1; fi && \
	grep -E '$(3)' $(BAD)/$(1).log && echo "$(2) rejected the bad case as expected"

.PHONY: check-flat-bad check-flat-timing-bad check-clock-report-bad check-clock-latency-bad
.PHONY: check-clock-slew-bad check-clock-slew-nolimit-bad check-flat-missing-bad check-flat-annotation-bad
.PHONY: check-port-registers-bad
check-flat-bad: check-flat-timing-bad check-clock-report-bad check-clock-latency-bad \
	check-clock-slew-bad check-clock-slew-nolimit-bad check-flat-missing-bad check-flat-annotation-bad \
	check-port-registers-bad

check-flat-timing-bad:
	@$(call expect_fail,timing,check-flat-timing,^FAIL setup SS_func)

check-clock-report-bad:
	@$(call expect_fail,report,check-clock-report,^FAIL SS_func: skew)

check-clock-latency-bad:
	@$(call expect_fail,latency,check-clock-latency,^FAIL SS_func: u_pair_term flat latency)

check-clock-slew-bad:
	@$(call expect_fail,slew,check-clock-slew,^FAIL SS_func: [0-9]+ clock network pins over)

check-port-registers-bad:
	@$(call expect_fail,ports,check-port-registers,^FAIL SS_func: [0-9]+ port registers lie more than)

check-clock-slew-nolimit-bad:
	@$(call expect_fail,nolimit,check-clock-slew,^FAIL SS_func: the SDC sets no,FLAT_SDC=tests/cases/clock_no_limit.sdc)

check-flat-missing-bad:
	@$(call expect_fail,missing,check-flat-timing,^FAIL flat session SS_func: .* is missing,FLAT_TOP_SPEF=tests/cases/flat_absent_CORNER.spef)

check-flat-annotation-bad:
	@$(call expect_fail,annotation,check-flat-timing,^FAIL SS_func: [0-9]+ drivers with loads lack parasitics,FLAT_PP_SPEF=tests/cases/flat_unannotated_pair.spef)

# Timing model against flat
# The worst crossing paths of the top on the partition's Liberty, and the
# same paths flat, at each corner. A comparison for the integration notes,
# not a check.
MODEL := $(CHECKS_BUILD)/model
MODEL_CORNERS ?= SS FF
MODEL_PP_LIB ?= $(PP)/port_pair_CORNER.lib
MODEL_REPORT ?= $(MODEL)/model_compare.rst
RUN ?= local

model_environment = OUT_DIR=$(MODEL)/$(1)_$(2) SIDE=$(1) CORNER=$(2) THREADS=$(FLAT_THREADS) FLAVOURS="$(FLAT_FLAVOURS)" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) SDC_FILE=$(FLAT_SDC) \
	PP_LIB=$(subst CORNER,$(2),$(MODEL_PP_LIB)) PP_NETLIST=$(FLAT_PP_NETLIST) \
	PP_SPEF=$(subst CORNER,$(2),$(FLAT_PP_SPEF)) PATH_FILE=$(MODEL)/views_$(2)/paths.txt

define model_sessions
$(MODEL)/views_$(1)/paths.txt: $(FLAT_TOP_NETLIST) $(subst CORNER,$(1),$(FLAT_TOP_SPEF) $(MODEL_PP_LIB)) $(FLAT_SDC) checks/model_compare.tcl
	mkdir -p $$(@D)
	$(call model_environment,views,$(1)) sta -no_init -exit checks/model_compare.tcl > $$(@D)/session.log 2>&1 \
	|| { grep -E '^(FAIL|Error)' $$(@D)/session.log; exit 1; }
	@tail -n 1 $$(@D)/session.log

$(MODEL)/flat_$(1)/compare.txt: $(MODEL)/views_$(1)/paths.txt $(FLAT_PP_NETLIST) $(subst CORNER,$(1),$(FLAT_PP_SPEF))
	mkdir -p $$(@D)
	$(call model_environment,flat,$(1)) sta -no_init -exit checks/model_compare.tcl > $$(@D)/session.log 2>&1 \
	|| { grep -E '^(FAIL|Error)' $$(@D)/session.log; exit 1; }
	@tail -n 1 $$(@D)/session.log
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_sessions,$(corner))))

.PHONY: model-compare
model-compare: $(foreach corner,$(MODEL_CORNERS),$(MODEL)/flat_$(corner)/compare.txt)
	tclsh checks/model_compare.tcl $(MODEL) $(RUN) $(MODEL_REPORT) $(MODEL_CORNERS)
