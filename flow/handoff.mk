# Hand-off views of the tile and the abstract check, included by the Makefile

HANDOFF := build/handoff
ABSTRACT := $(CHECKS_BUILD)/abstract

# Stage outputs that the views are taken from. They default to the flow's
# own, so that a clean checkout runs the flow first. SIGNOFF_OUT is the
# sign-off command's output folder, whose SPEFs are used when that run
# judged the current databases.
HANDOFF_PP ?= $(PP)
HANDOFF_TOP ?= $(TOP)
SIGNOFF_OUT ?= build/signoff
RUN ?= local

# COMMIT names the commit that built the stage outputs, which is this
# checkout's unless HANDOFF_PP and HANDOFF_TOP point at another build.
COMMIT ?= $(shell git describe --always --dirty)
HANDOFF_COMMIT = $(shell git describe --always --dirty)

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# View name=source, for the manifest
HANDOFF_VIEWS := \
	port_pair.lef=$(HANDOFF_PP)/port_pair.lef \
	$(foreach corner,$(HANDOFF_CORNERS),port_pair_$(corner).lib=$(HANDOFF_PP)/port_pair_$(corner).lib \
		port_pair_clock_$(corner).txt=$(HANDOFF_PP)/port_pair_clock_$(corner).txt) \
	port_pair.v=$(HANDOFF_PP)/6_final.v \
	group_switch.v=$(HANDOFF_TOP)/6_final.v \
	$(foreach level,port_pair group_switch,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef=spef)) \
	$(foreach level,port_pair group_switch,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc=flow/handoff_sdc.tcl)) \
	port_pair.gds=$(HANDOFF_PP)/6_final.gds \
	group_switch.gds=$(HANDOFF_TOP)/6_final.gds \
	group_switch_flat.gds=$(HANDOFF_TOP)/6_flat.gds \
	scan_chains_port_pair.txt=$(HANDOFF_PP)/scan_chains.txt \
	scan_chains_group_switch.txt=$(HANDOFF_TOP)/scan_chains.txt
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))))

# Side outputs of the flow's stages
# The chain order is written by the placement, and the final stage copies
# its SPEF once for each corner.
$(PP)/scan_chains.txt: $(PP)/3_place.odb ;
$(TOP)/scan_chains.txt: $(TOP)/3_place.odb ;
$(foreach corner,$(HANDOFF_CORNERS),$(PP)/6_final_$(corner).spef): $(PP)/6_final.spef ;
$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/6_final_$(corner).spef): $(TOP)/6_final.spef ;

# Copies
# Every copied view is listed with its source, and the source is a flow
# target where the flow makes it.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@
endef
$(foreach view,$(HANDOFF_VIEWS),$(if $(filter $(HANDOFF_PP)/% $(HANDOFF_TOP)/%,$(word 2,$(subst =, ,$(view)))), \
	$(eval $(call handoff_copy,$(word 1,$(subst =, ,$(view))),$(word 2,$(subst =, ,$(view)))))))

# Parasitics
# The kit has one set of extraction rules, so the three corners of a level
# hold the same figures. The sign-off command's own extraction is taken
# when its report names the level's current database, else the flow's.
define handoff_spef
$(HANDOFF)/$(1)_$(3).spef: $(2)/6_final.odb $(2)/6_final_$(3).spef flow/handoff.py \
		$(wildcard $(SIGNOFF_OUT)/$(1)/report.json $(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef)
	@mkdir -p $$(@D)
	python3 flow/handoff.py spef --level $(1) --corner $(3) --database $(2)/6_final.odb \
		--signoff $(SIGNOFF_OUT) --flow-spef $(2)/6_final_$(3).spef --out $$@ \
		--source $(HANDOFF)/logs/$$(@F).source
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,port_pair,$(HANDOFF_PP),$(corner))) \
	$(eval $(call handoff_spef,group_switch,$(HANDOFF_TOP),$(corner))))

# Constraints
# One session a level and mode, which reads the routed database with its
# SS views and SPEF and writes the SDC with every reference resolved.
handoff_database = $(if $(filter port_pair,$(1)),$(HANDOFF_PP),$(HANDOFF_TOP))/6_final.odb
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: $(call handoff_database,$(1)) $(HANDOFF)/$(1)_SS.spef $(HANDOFF)/port_pair_SS.lib \
		constraints/$(1).sdc flow/handoff_sdc.tcl $(SESSION)
	@mkdir -p $(HANDOFF)/logs
	cd $(CURDIR) && DESIGN=$(1) MODE=$(2) OUT_DIR=$(HANDOFF) DATABASE=$(call handoff_database,$(1)) \
		SPEF_FILE=$(HANDOFF)/$(1)_SS.spef SDC_FILE=constraints/$(1).sdc PARTITION_LIB=$(HANDOFF)/port_pair_SS.lib \
		OUT_FILE=$$@ openroad -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_sdc.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/logs/$(1)_$(2)_sdc.log; exit 1; }
	@echo "flow/handoff_sdc.tcl on $(call handoff_database,$(1)) at SS" > $(HANDOFF)/logs/$$(@F).source
	@tail -n 1 $(HANDOFF)/logs/$(1)_$(2)_sdc.log
endef
$(foreach level,port_pair group_switch,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Manifest
# Written only when every view is there and not empty, and the abstract
# check has passed on the LEF that goes out.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(ABSTRACT)/handoff.pass flow/handoff.py FORCE
	python3 flow/handoff.py manifest --folder $(HANDOFF) --run $(RUN) --commit $(COMMIT) --handoff-commit $(HANDOFF_COMMIT) \
		$(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))=$(lastword $(subst =, ,$(view))))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# Abstract check
# The facts (outline, ports and the extent of metal on each layer) come
# from the routed partition. The check then places four copies of the
# abstract as the routed top places them.
ABSTRACT_INPUTS := checks/abstract.tcl flow/kit.tcl

$(ABSTRACT)/port_pair_facts.txt: $(HANDOFF_PP)/6_final.odb $(ABSTRACT_INPUTS)
	@mkdir -p $(@D)
	MODE=facts DATABASE=$< FACTS=$@ openroad -no_init -exit checks/abstract.tcl > $(ABSTRACT)/facts.log 2>&1 \
		|| { tail -n 20 $(ABSTRACT)/facts.log; exit 1; }
	@tail -n 1 $(ABSTRACT)/facts.log

# $(call abstract_check,LEF,FACTS,TOP_DEF,LOG)
abstract_check = MODE=check PARTITION_LEF=$(1) FACTS=$(2) TOP_DEF=$(3) \
	openroad -no_init -exit checks/abstract.tcl > $(4) 2>&1

$(ABSTRACT)/%.pass: $(ABSTRACT)/port_pair_facts.txt $(HANDOFF_TOP)/6_final.def $(ABSTRACT_INPUTS)
	@mkdir -p $(@D)
	$(call abstract_check,$(if $(filter handoff,$*),$(HANDOFF)/port_pair.lef,$(HANDOFF_PP)/port_pair.lef),$<,$(HANDOFF_TOP)/6_final.def,$(ABSTRACT)/$*.log) || true
	@grep -E '^(PASS|FAIL|Error)' $(ABSTRACT)/$*.log
	@tail -n 1 $(ABSTRACT)/$*.log | grep -q '^abstract: PASS' && touch $@

$(ABSTRACT)/handoff.pass: $(HANDOFF)/port_pair.lef
$(ABSTRACT)/partition.pass: $(HANDOFF_PP)/port_pair.lef

.PHONY: check-abstract check-abstract-bad
check-abstract: $(ABSTRACT)/partition.pass

# A cut-down abstract with a link pin on the north edge and a short M6
# obstruction, placed with one copy over another and one in the wrong
# orientation
check-abstract-bad:
	@mkdir -p $(ABSTRACT)
	$(call abstract_check,tests/cases/abstract_bad.lef,tests/cases/abstract_bad_facts.txt,tests/cases/abstract_bad_top.def,$(ABSTRACT)/bad.log) || true
	@grep -E '^(FAIL|Error)' $(ABSTRACT)/bad.log
	@tail -n 1 $(ABSTRACT)/bad.log | grep -q '^abstract: FAIL' \
		&& grep -q '^FAIL 1 signal pins on the wrong edge, first {port0_rx_valid on the north edge' $(ABSTRACT)/bad.log \
		&& grep -q '^FAIL M6: ' $(ABSTRACT)/bad.log \
		&& grep -q '^FAIL u_pair_global overlaps u_pair_ring_a' $(ABSTRACT)/bad.log \
		&& grep -q '^FAIL u_pair_ring_b is placed R0' $(ABSTRACT)/bad.log \
		&& echo "bad abstract rejected as expected"

# Clock report page
# doc/clock_report.rst and its picture are generated from the flat clock
# sessions and the routed top. CLOCK_FLAT and CLOCK_TOP may name another
# build's folders, which are then only read.
CLOCK_FLAT ?= $(FLAT)
CLOCK_TOP ?= $(TOP)
CLOCK_PUBLISHED ?= $(FLAT_PUBLISHED)
CLOCK_DOC := $(CHECKS_BUILD)/clock_doc
CLOCK_PICTURE := doc/images/group_switch_clock_tree.png

$(CLOCK_PICTURE): $(CLOCK_TOP)/6_final.odb $(HANDOFF_PP)/port_pair.lef flow/clock_tree_def.tcl flow/picture.py
	mkdir -p build/picture $(@D)
	DATABASE=$< DEF_FILE=build/picture/group_switch_clock_tree.def openroad -no_init -exit flow/clock_tree_def.tcl \
		> build/picture/clock_tree.log 2>&1 || { tail -n 20 build/picture/clock_tree.log; exit 1; }
	@tail -n 1 build/picture/clock_tree.log
	klayout -zz -r flow/picture.py -rd def=build/picture/group_switch_clock_tree.def -rd out=$@ -rd mode=tree \
		-rd lefs="$(PICTURE_LEFS) $(abspath $(HANDOFF_PP)/port_pair.lef)" -rd width=900 > build/picture/clock_tree_png.log 2>&1 \
		|| { tail -n 20 build/picture/clock_tree_png.log; exit 1; }

# The checks write their tables even when they fail, which the skew does
# today, so their exit status is not used here. The generator fails on a
# missing or unfinished summary instead.
.PHONY: clock-report-doc
clock-report-doc: $(foreach session,SS_func FF_func SS_partition FF_partition,$(CLOCK_FLAT)/$(session)/session.log) $(CLOCK_PICTURE)
	mkdir -p $(CLOCK_DOC)
	rm -f $(CLOCK_DOC)/clock_report.txt $(CLOCK_DOC)/clock_latency.txt
	tclsh checks/clock_report.tcl insertion $(CLOCK_FLAT) $(CLOCK_DOC)/clock_report.rst SS_func FF_func > $(CLOCK_DOC)/insertion.log || true
	tclsh checks/clock_report.tcl latency $(CLOCK_FLAT) $(CLOCK_PUBLISHED) $(CLOCK_DOC)/clock_latency.rst SS_func FF_func \
		> $(CLOCK_DOC)/latency.log || true
	python3 checks/clock_report_doc.py --insertion $(CLOCK_DOC)/clock_report.txt --latency $(CLOCK_DOC)/clock_latency.txt \
		--run $(RUN) --picture $(CLOCK_PICTURE) --out doc/clock_report.rst

# Read-back of the hand-off
# Times each level and mode at SS from build/handoff alone (netlist, SPEF,
# SDC and the partition's Liberty), to be set beside the sign-off figures.
# It reports and judges nothing.
.PHONY: handoff-readback
handoff-readback: $(HANDOFF)/MANIFEST.txt
	for level in port_pair group_switch; do for mode in $(HANDOFF_MODES); do \
		HANDOFF_DIR=$(HANDOFF) LEVEL=$$level MODE=$$mode sta -no_init -exit flow/handoff_readback.tcl \
			> $(HANDOFF)/logs/readback_$${level}_$$mode.log 2>&1 \
			|| { tail -n 20 $(HANDOFF)/logs/readback_$${level}_$$mode.log; exit 1; }; \
		tail -n 1 $(HANDOFF)/logs/readback_$${level}_$$mode.log; \
	done; done
