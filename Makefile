# Group switch tile: physical flow and landing checks
#
# A stage reruns when the content of its inputs changes. Each stage keeps a
# hash of its inputs and settings, rewritten only when it differs, and the
# stage's outputs depend on that hash file alone.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 6
PERIOD_PS ?= 1000
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
RTL_FILES := rtl/gsw_pkg.sv $(filter-out rtl/gsw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SESSION := flow/kit.tcl flow/openroad.tcl
PP := build/port_pair
TOP := build/group_switch

# $(call stamp,HASH_FILE,INPUT_FILES,SETTINGS)
stamp = mkdir -p $(dir $(1)) && \
	{ printf '%s\n' '$(3)' '$(TOOLS)'; sha256sum $(2); } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# $(call openroad,LEVEL_DIR,DESIGN,SCRIPT,LOG[,MORE_ENVIRONMENT])
openroad = cd $(CURDIR) && $(5) DESIGN=$(2) OUT_DIR=$(1) SDC_FILE=constraints/$(2).sdc \
	PARTITION_LEF=$(PP)/port_pair.lef PARTITION_LIB=$(PP)/port_pair_SS.lib \
	/usr/bin/time -f '%e s, %M kB' -o $(1)/$(4).time \
	openroad -no_init -exit $(3) > $(1)/$(4).log 2>&1 || { tail -n 30 $(1)/$(4).log; exit 1; }

.PHONY: FORCE
FORCE:

# Partition
PP_SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/kit.tcl
PP_FLOOR_INPUTS := $(PP)/1_synth.v flow/floorplan_port_pair.tcl flow/settings_port_pair.tcl $(SESSION) constraints/port_pair.sdc
PP_PDN_INPUTS := $(PP)/2_1_floorplan.odb flow/pdn_port_pair.tcl flow/settings_port_pair.tcl $(SESSION)
PP_PLACE_INPUTS := $(PP)/2_2_pdn.odb flow/place.tcl flow/worst_paths.tcl flow/settings_port_pair.tcl $(SESSION) constraints/port_pair.sdc
PP_VIEW_INPUTS := $(PP)/3_place.odb flow/views.tcl $(SESSION) constraints/port_pair.sdc

$(PP)/1_synth.hash: FORCE
	@$(call stamp,$@,$(PP_SYNTH_INPUTS),port_pair $(PERIOD_PS))
$(PP)/1_synth.v: $(PP)/1_synth.hash
	DESIGN=port_pair OUT_DIR=$(PP) PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(RTL_FILES)" \
	/usr/bin/time -f '%e s, %M kB' -o $(PP)/1_synth.time \
	yosys -c flow/synth.tcl > $(PP)/1_synth.log 2>&1 || { tail -n 30 $(PP)/1_synth.log; exit 1; }
	python3 flow/cell_count.py $(PP)/1_synth_stat.txt | tee $(PP)/1_synth_cells.txt

$(PP)/2_1_floorplan.hash: $(PP)/1_synth.v FORCE
	@$(call stamp,$@,$(PP_FLOOR_INPUTS),$(THREADS))
$(PP)/2_1_floorplan.odb: $(PP)/2_1_floorplan.hash
	$(call openroad,$(PP),port_pair,flow/floorplan_port_pair.tcl,2_1_floorplan)

$(PP)/2_2_pdn.hash: $(PP)/2_1_floorplan.odb FORCE
	@$(call stamp,$@,$(PP_PDN_INPUTS),$(THREADS))
$(PP)/2_2_pdn.odb: $(PP)/2_2_pdn.hash
	$(call openroad,$(PP),port_pair,flow/pdn_port_pair.tcl,2_2_pdn)

$(PP)/3_place.hash: $(PP)/2_2_pdn.odb FORCE
	@$(call stamp,$@,$(PP_PLACE_INPUTS),$(THREADS))
$(PP)/3_place.odb: $(PP)/3_place.hash
	$(call openroad,$(PP),port_pair,flow/place.tcl,3_place)

# Abstract and timing models of the placed partition for the top, one
# corner a session, since several loaded corners mix their figures
$(PP)/views.hash: $(PP)/3_place.odb FORCE
	@$(call stamp,$@,$(PP_VIEW_INPUTS),$(THREADS))
$(PP)/port_pair.lef $(PP)/port_pair_SS.lib &: $(PP)/views.hash
	$(call openroad,$(PP),port_pair,flow/views.tcl,views_SS,CORNER=SS)
$(PP)/port_pair_TT.lib: $(PP)/views.hash
	$(call openroad,$(PP),port_pair,flow/views.tcl,views_TT,CORNER=TT)
$(PP)/port_pair_FF.lib: $(PP)/views.hash
	$(call openroad,$(PP),port_pair,flow/views.tcl,views_FF,CORNER=FF)

.PHONY: pp-synth pp-floorplan pp-pdn pp-place pp-views
pp-synth: $(PP)/1_synth.v
pp-floorplan: $(PP)/2_1_floorplan.odb
pp-pdn: $(PP)/2_2_pdn.odb
pp-place: $(PP)/3_place.odb
pp-views: $(PP)/port_pair.lef $(PP)/port_pair_SS.lib $(PP)/port_pair_TT.lib $(PP)/port_pair_FF.lib

# Top
TOP_SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/kit.tcl
TOP_FLOOR_INPUTS := $(TOP)/1_synth.v $(PP)/port_pair.lef $(PP)/port_pair_SS.lib flow/floorplan_group_switch.tcl flow/settings_group_switch.tcl $(SESSION) constraints/group_switch.sdc
TOP_PDN_INPUTS := $(TOP)/2_1_floorplan.odb flow/pdn_group_switch.tcl flow/settings_group_switch.tcl $(SESSION)
TOP_PLACE_INPUTS := $(TOP)/2_2_pdn.odb $(PP)/port_pair_SS.lib flow/place.tcl flow/worst_paths.tcl flow/settings_group_switch.tcl $(SESSION) constraints/group_switch.sdc

$(TOP)/1_synth.hash: FORCE
	@$(call stamp,$@,$(TOP_SYNTH_INPUTS),group_switch $(PERIOD_PS))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	DESIGN=group_switch OUT_DIR=$(TOP) PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(RTL_FILES)" \
	/usr/bin/time -f '%e s, %M kB' -o $(TOP)/1_synth.time \
	yosys -c flow/synth.tcl > $(TOP)/1_synth.log 2>&1 || { tail -n 30 $(TOP)/1_synth.log; exit 1; }
	python3 flow/cell_count.py $(TOP)/1_synth_stat.txt | tee $(TOP)/1_synth_cells.txt

$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.v $(PP)/port_pair.lef $(PP)/port_pair_SS.lib FORCE
	@$(call stamp,$@,$(TOP_FLOOR_INPUTS),$(THREADS))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call openroad,$(TOP),group_switch,flow/floorplan_group_switch.tcl,2_1_floorplan)

$(TOP)/2_2_pdn.hash: $(TOP)/2_1_floorplan.odb FORCE
	@$(call stamp,$@,$(TOP_PDN_INPUTS),$(THREADS))
$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.hash
	$(call openroad,$(TOP),group_switch,flow/pdn_group_switch.tcl,2_2_pdn)

$(TOP)/3_place.hash: $(TOP)/2_2_pdn.odb FORCE
	@$(call stamp,$@,$(TOP_PLACE_INPUTS),$(THREADS))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call openroad,$(TOP),group_switch,flow/place.tcl,3_place)

.PHONY: top-synth top-floorplan top-pdn top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-place: $(TOP)/3_place.odb

# Checks on the placed partition
# ci-flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro placement or an unconnected supply. It also
# synthesizes the top, whose netlist the early sign-off of the top reads.
.PHONY: ci-flow check-floorplan check-floorplan-top check-floorplan-bad ci
ci-flow: $(PP)/3_place.odb $(TOP)/1_synth.v
	$(call openroad,$(PP),port_pair,flow/ci_checks.tcl,ci_checks)
	@if grep -E '\[WARNING (STA|PSM|DPL)-[0-9]+\]' $(PP)/ci_checks.log; then echo "ci-flow: FAIL on the warnings above"; exit 1; fi
	@tail -n 1 $(PP)/ci_checks.log

check-floorplan: $(PP)/3_place.odb
	DESIGN=port_pair OUT_DIR=$(PP) DATABASE=$(PP)/3_place.odb \
	openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(PP)/check_floorplan.log | grep -E '^(PASS|FAIL)'
	@tail -n 1 $(PP)/check_floorplan.log | grep -q '^floorplan: PASS'

check-floorplan-top: $(TOP)/3_place.odb
	DESIGN=group_switch OUT_DIR=$(TOP) DATABASE=$(TOP)/3_place.odb PARTITION_LEF=$(PP)/port_pair.lef \
	openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log | grep -E '^(PASS|FAIL)'
	@tail -n 1 $(TOP)/check_floorplan.log | grep -q '^floorplan: PASS'

# The checker must reject the small bad floorplan under tests/cases.
check-floorplan-bad:
	mkdir -p build/flow_scratch
	DESIGN=port_pair OUT_DIR=build/flow_scratch DATABASE=tests/cases/floorplan_bad.def \
	openroad -no_init -exit flow/check_floorplan.tcl > build/flow_scratch/check_floorplan_bad.log 2>&1 || true
	grep -E '^FAIL' build/flow_scratch/check_floorplan_bad.log
	@tail -n 1 build/flow_scratch/check_floorplan_bad.log | grep -q '^floorplan: FAIL' && echo "bad floorplan rejected as expected"

ci:
	tests/run_ci.sh

# Layout pictures in doc/images, rendered by KLayout from the placed databases
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef)
.PHONY: pictures
pictures: $(PP)/3_place.odb $(TOP)/3_place.odb $(PP)/port_pair.lef
	mkdir -p build/picture doc/images
	DATABASE=$(PP)/3_place.odb DEF_FILE=build/picture/port_pair_place.def openroad -no_init -exit flow/write_def.tcl > build/picture/port_pair.log 2>&1
	DATABASE=$(TOP)/3_place.odb DEF_FILE=build/picture/group_switch_place.def openroad -no_init -exit flow/write_def.tcl > build/picture/group_switch.log 2>&1
	klayout -zz -r flow/picture.py -rd def=build/picture/port_pair_place.def -rd out=doc/images/port_pair_place.png \
		-rd lefs="$(PICTURE_LEFS)" -rd width=900
	klayout -zz -r flow/picture.py -rd def=build/picture/group_switch_place.def -rd out=doc/images/group_switch_place.png \
		-rd lefs="$(PICTURE_LEFS) $(CURDIR)/$(PP)/port_pair.lef" -rd width=900
