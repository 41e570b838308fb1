SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4
export TMPDIR ?= /tmp
export PYTHON_EXE ?= python3
RTL_DIR ?= rtl

PARTITIONS := drf_slice drf_ctrl
LEVELS := $(PARTITIONS) drf_top
CORNERS := slow typical fast

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

design_json = $(if $(filter drf_top,$1),design.json,designs/$1.json)
rtl_files = $(shell python3 -c 'import glob, json; files = json.load(open("$(call design_json,$1)"))["files"]; \
  print(" ".join(f for p in files for f in sorted(glob.glob(p.replace("rtl/", "$(RTL_DIR)/", 1)))))')

FLOW_COMMON := flow/config.tcl flow/open.tcl
# the top's placement stage ends with repeaters on the wires across the slices' row
PLACE_EXTRA_drf_top := flow/crossings.tcl
# and its tree stage with its leaf clock buffers at the middle of their loads
CTS_EXTRA_drf_top := flow/tree_leaves.tcl
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,build/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
OPENROAD := openroad -no_init -no_splash -exit
IMAGE := QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -exit

# A stage reruns when the content of its inputs changes. The stamp is rewritten only then,
# so a fresh checkout with new file dates leaves a kept build folder alone.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { echo "$(2)"; for f in $(1); do if [ -f "$$f" ]; then sha256sum "$$f"; else echo "missing $$f"; fi; done; } | sha256sum ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

# run a tool for a stage with its log in the level's logs folder
define run
	@mkdir -p build/$(1)/logs
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
endef

.PHONY: all place model ci-flow clean-flow FORCE $(addsuffix -place,$(LEVELS)) $(addsuffix -check,$(LEVELS)) \
  $(addsuffix -synth,$(LEVELS)) check $(foreach stage,cts route final,$(addsuffix -$(stage),$(LEVELS)))

all: place

place: $(addsuffix -place,$(LEVELS))

check: $(addsuffix -check,$(LEVELS))

model:
	$(MAKE) -C model

build/kit/.stamp: FORCE
	$(call stamp,flow/kit.tcl,$(OPENROAD_VERSION) $(FLOW_HOME))
$(KIT_LIBS) &: build/kit/.stamp
	@echo "[kit] sequential libraries"
	@KIT_DIR=build/kit $(OPENROAD) flow/kit.tcl > build/kit/kit.log 2>&1 || { cat build/kit/kit.log; exit 1; }

define level_rules
$(1)-synth: build/$(1)/1_synth.v
$(1)-place: build/$(1)/5_place.odb build/$(1)/reports/5_place.txt build/$(1)/reports/5_place.png
$(1)-check: build/$(1)/5_place.odb
	@status=0; LEVEL=$(1) BUILD_DIR=build/$(1) $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/$(1)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h "^\(PASS\|FAIL\|INFO\|  \)" build/$(1)/logs/check_floorplan.log; exit $$$$status

build/$(1)/.synth.stamp: $(KIT_LIBS) FORCE
	$$(call stamp,$$(call rtl_files,$(1)) $(call design_json,$(1)) $(KIT_LIBS) flow/synth.tcl flow/abc.script flow/config.tcl flow/$(1).tcl,$(YOSYS_VERSION) $(RTL_DIR))
build/$(1)/1_synth.v: build/$(1)/.synth.stamp
	$$(call run,$(1),1_synth,RTL_FILES="$$(call rtl_files,$(1))" yosys -c flow/synth.tcl)

build/$(1)/.floorplan.stamp: build/$(1)/1_synth.v $(2) $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/floorplan.tcl flow/floorplan/$(1).tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/2_floorplan.odb: build/$(1)/.floorplan.stamp
	$$(call run,$(1),2_floorplan,$(OPENROAD) flow/floorplan.tcl)

build/$(1)/.pdn.stamp: build/$(1)/2_floorplan.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/pdn.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/3_pdn.odb: build/$(1)/.pdn.stamp
	$$(call run,$(1),3_pdn,$(OPENROAD) flow/pdn.tcl)

build/$(1)/.scan.stamp: build/$(1)/3_pdn.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scan.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/4_scan.odb: build/$(1)/.scan.stamp
	$$(call run,$(1),4_scan,$(OPENROAD) flow/scan.tcl)

build/$(1)/.gplace.stamp: build/$(1)/4_scan.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/global_place.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/5_1_gplace.odb: build/$(1)/.gplace.stamp
	$$(call run,$(1),5_1_gplace,$(OPENROAD) flow/global_place.tcl)

build/$(1)/.place.stamp: build/$(1)/5_1_gplace.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/place.tcl $(PLACE_EXTRA_$(1)) $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/5_place.odb: build/$(1)/.place.stamp
	$$(call run,$(1),5_place,$(OPENROAD) flow/place.tcl)
	$(foreach script,$(PLACE_EXTRA_$(1)),$$(call run,$(1),5_$(basename $(notdir $(script))),$(OPENROAD) $(script)))

build/$(1)/.report.stamp: build/$(1)/5_place.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/report.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/reports/5_place.txt: build/$(1)/.report.stamp
	$$(call run,$(1),5_report,STAGE=5_place $(OPENROAD) flow/report.tcl)

build/$(1)/.image.stamp: build/$(1)/5_place.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/image.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))
build/$(1)/reports/5_place.png: build/$(1)/.image.stamp
	$$(call run,$(1),5_image,STAGE=5_place $(IMAGE) flow/image.tcl)
endef

# the ECO stage's scripts, set before the rules that name them: set inside them, the first level's
# stamp was made before the list existed and left them out
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl scripts/eco_route.sh

# the top's closing round after its fourth (flow/eco_close.tcl): the fourth round's database and
# extraction are kept as 8_eco_4, and the closing round, as the last, writes 8_eco.odb. The partitions
# have none, and their stamps name no such script
ECO_CLOSE_drf_top := flow/eco_close.tcl
define close_round
	@mv build/$(1)/8_eco.odb build/$(1)/8_eco_4.odb
	@mv build/$(1)/reports/8_eco_out.spef build/$(1)/reports/8_eco_4_out.spef
	$(call run,$(1),8_eco_5,ECO_IN=8_eco_4.odb ECO_OUT=8_eco ECO_SPEF=reports/8_eco_4_out.spef $(OPENROAD) flow/eco_close.tcl)
	$(call run,$(1),8_eco_5_route,ECO_OUT=8_eco scripts/eco_route.sh $(CURDIR)/build/$(1)/reports/8_eco_5_access.txt \
	  build/$(1)/logs/8_eco_5_router.log $(OPENROAD) flow/eco_route.tcl)
endef

# clock tree, routing and the final layout of a level; the top's take the partitions' routed views
define route_rules
$(1)-cts: build/$(1)/6_cts.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-final: build/$(1)/final.odb build/$(1)/final.gds build/$(1)/reports/final.png

build/$(1)/.cts.stamp: build/$(1)/5_place.odb $(2) $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/cts.tcl $(CTS_EXTRA_$(1)) $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/6_cts.odb: build/$(1)/.cts.stamp
	$$(call run,$(1),6_cts,$(OPENROAD) flow/cts.tcl)
	$(foreach script,$(CTS_EXTRA_$(1)),$$(call run,$(1),6_$(basename $(notdir $(script))),$(OPENROAD) $(script)))

build/$(1)/.groute.stamp: build/$(1)/6_cts.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/global_route.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/7_1_groute.odb: build/$(1)/.groute.stamp
	$$(call run,$(1),7_1_groute,$(OPENROAD) flow/global_route.tcl)

build/$(1)/.droute.stamp: build/$(1)/7_1_groute.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/detail_route.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/7_route.odb: build/$(1)/.droute.stamp
	$$(call run,$(1),7_route,$(OPENROAD) flow/detail_route.tcl)

build/$(1)/.final.stamp: build/$(1)/8_eco.odb $(3) $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/finish.tcl flow/gds.py $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION) $(FLOW_HOME))
build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final.spef build/$(1)/reports/clock_latency.txt &: build/$(1)/.final.stamp
	$$(call run,$(1),8_final,$(OPENROAD) flow/finish.tcl)

# the ECO stage on the routed database, in four rounds, each with the repairs and the route of the
# nets that they touched, and extraction in a session of its own (runs/eco.rst). Each later round
# starts from the one before and from the extraction that its route session wrote, so that it sees the
# wires of that round's new nets. A round that finds nothing to mend leaves the wires and skips the
# router. The final layout takes the fourth round's database
$(1)-eco: build/$(1)/8_eco.odb
build/$(1)/.eco.stamp: build/$(1)/7_route.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc $(ECO_SCRIPTS) $(ECO_CLOSE_$(1)) $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/$(1)/8_eco_1.odb: build/$(1)/.eco.stamp
	$$(call run,$(1),8_eco_1_extract,ECO_OUT=8_eco_1 $(OPENROAD) flow/eco_extract.tcl)
	$$(call run,$(1),8_eco_1,ECO_OUT=8_eco_1 $(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),8_eco_1_route,ECO_OUT=8_eco_1 scripts/eco_route.sh build/$(1)/reports/8_eco_1_access.txt \
	  build/$(1)/logs/8_eco_1_router.log $(OPENROAD) flow/eco_route.tcl)
build/$(1)/8_eco_2.odb: build/$(1)/8_eco_1.odb
	$$(call run,$(1),8_eco_2,ECO_IN=8_eco_1.odb ECO_OUT=8_eco_2 ECO_SPEF=reports/8_eco_1_out.spef $(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),8_eco_2_route,ECO_OUT=8_eco_2 scripts/eco_route.sh build/$(1)/reports/8_eco_2_access.txt \
	  build/$(1)/logs/8_eco_2_router.log $(OPENROAD) flow/eco_route.tcl)
build/$(1)/8_eco_3.odb: build/$(1)/8_eco_2.odb
	$$(call run,$(1),8_eco_3,ECO_IN=8_eco_2.odb ECO_OUT=8_eco_3 ECO_SPEF=reports/8_eco_2_out.spef $(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),8_eco_3_route,ECO_OUT=8_eco_3 scripts/eco_route.sh build/$(1)/reports/8_eco_3_access.txt \
	  build/$(1)/logs/8_eco_3_router.log $(OPENROAD) flow/eco_route.tcl)
build/$(1)/8_eco.odb: build/$(1)/8_eco_3.odb
	$$(call run,$(1),8_eco_4,ECO_IN=8_eco_3.odb ECO_OUT=8_eco ECO_SPEF=reports/8_eco_3_out.spef $(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),8_eco_4_route,ECO_OUT=8_eco scripts/eco_route.sh build/$(1)/reports/8_eco_access.txt \
	  build/$(1)/logs/8_eco_4_router.log $(OPENROAD) flow/eco_route.tcl)
	$(if $(ECO_CLOSE_$(1)),$$(call close_round,$(1)))

build/$(1)/.final_image.stamp: build/$(1)/final.odb $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/image.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))
build/$(1)/reports/final.png: build/$(1)/.final_image.stamp
	$$(call run,$(1),8_image,STAGE=final $(IMAGE) flow/image.tcl)
endef

# timing views and LEF of a partition, from its routed layout and parasitics, or with
# ABSTRACT_STAGE=5_place from its placed database with a trial tree, to start the top early
ABSTRACT_STAGE ?= final
ABSTRACT_INPUTS_5_place = build/$(1)/5_place.odb
ABSTRACT_INPUTS_final = build/$(1)/final.odb build/$(1)/final.spef
define abstract_rules
build/$(1)/.abstract.stamp: $(ABSTRACT_INPUTS_$(ABSTRACT_STAGE)) $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) constraints/$(1).func.sdc flow/abstract.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION) $(ABSTRACT_STAGE))
build/$(1)/abstract/$(1).lef: build/$(1)/.abstract.stamp
	$$(call run,$(1),9_abstract_lef,ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=lef $(OPENROAD) flow/abstract.tcl)
build/$(1)/abstract/$(1)_%.lib: build/$(1)/.abstract.stamp
	$$(call run,$(1),9_abstract_$$*,ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=$$* $(OPENROAD) flow/abstract.tcl)
endef

PARTITION_VIEWS := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p).lef $(foreach c,$(CORNERS),build/$(p)/abstract/$(p)_$(c).lib))

$(foreach p,$(PARTITIONS),$(eval $(call level_rules,$(p),)))
PARTITION_LATENCY := $(foreach p,$(PARTITIONS),build/$(p)/reports/clock_latency.txt)
PARTITION_LAYOUTS := $(foreach p,$(PARTITIONS),build/$(p)/final.gds)

$(foreach p,$(PARTITIONS),$(eval $(call route_rules,$(p),,)))
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))
$(eval $(call level_rules,drf_top,$(PARTITION_VIEWS)))
$(eval $(call route_rules,drf_top,$(PARTITION_VIEWS) $(PARTITION_LATENCY) flow/cts_partitions.tcl,$(PARTITION_VIEWS) $(PARTITION_LAYOUTS)))

# CI: the slice through global placement, its constraints, macros, supplies, floorplan and chains checked
ci-flow: build/drf_slice/5_1_gplace.odb
	@status=0; \
	for check in check_constraints check_floorplan; do \
	  LEVEL=drf_slice BUILD_DIR=build/drf_slice STAGE=5_1_gplace $(OPENROAD) scripts/$$check.tcl \
	    > build/drf_slice/logs/ci_$$check.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|INFO\|  \)" build/drf_slice/logs/ci_$$check.log || status=1; \
	done; \
	exit $$status

# sign-off of every level from its routed layout: each partition as soon as its layout exists, then
# the top, whose levels check reads the partitions' runs. Every level runs even when another fails,
# and the verdicts are listed at the end. Each run records its figures in runs/signoff.csv
SIGNOFF_JOBS ?= 4
# make release sets --release: the same runs, with the release bars, under which an open item fails
SIGNOFF_FLAGS ?=
.PHONY: signoff layouts

layouts: $(foreach l,$(LEVELS),build/$(l)/final.gds build/$(l)/reports/final.png)

define signoff_rules
signoff-$(1): build/$(1)/final.gds build/$(1)/reports/final.png $(2)
	@mkdir -p build/signoff
	@echo "[signoff] $(1)"
	@status=0; signoff run signoff/$(1).toml --record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff/$(1).log 2>&1 || status=$$$$?; \
	  echo $$$$status > build/signoff/$(1).status; tail -1 build/signoff/$(1).log
endef
$(foreach p,$(PARTITIONS),$(eval $(call signoff_rules,$(p),)))
$(eval $(call signoff_rules,drf_top,$(addprefix signoff-,$(PARTITIONS))))

# the project's own checks on the routed levels, and each of them on its bad input
.PHONY: own-checks own-checks-bad
own-checks: signoff-drf_top
	@status=0; THREADS=$(THREADS) scripts/own_checks.sh > build/own_checks.log 2>&1 || status=$$?; \
	  echo $$status > build/own_checks.status; grep -h "^\(PASS\|FAIL\)" build/own_checks.log

own-checks-bad: own-checks
	tests/cases/own_checks/bad_inputs.sh

signoff: signoff-drf_top own-checks
	@status=0; for level in $(LEVELS); do \
	  echo "$$level: $$(tail -1 build/signoff/$$level.log)"; \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; [ "$$(cat build/own_checks.status)" = 0 ] || status=1; exit $$status

clean-flow:
	rm -rf $(addprefix build/,$(LEVELS) kit)

-include ci.mk
-include eco/eco.mk
