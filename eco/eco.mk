# The next stepping: a hold uncertainty of 10 ps and a slew limit of 90 ps, reached by an ECO round on
# each level's final routed base database. The base keeps its own constraints and flow.

# the routed database that the round starts from
ECO_START ?= final.odb
ECO_SCRIPTS_ALL := eco/eco.tcl $(ECO_SCRIPTS) $(FLOW_COMMON)
ECO_VIEWS := $(foreach p,$(PARTITIONS),build/eco/$(p)/abstract/$(p).lef $(foreach c,$(CORNERS),build/eco/$(p)/abstract/$(p)_$(c).lib))
ECO_LAYOUTS := $(foreach p,$(PARTITIONS),build/eco/$(p)/final.gds)

.PHONY: $(addsuffix -eco-final,$(LEVELS)) eco-views signoff-eco handoff eco-own-checks eco-own-checks-bad

# run one step of the round in the level's ECO folder, by eco/eco.tcl or the script given as $(5)
define eco_run
	@mkdir -p build/eco/$(1)/logs
	@echo "[$(1) eco] $(2)$(4)"
	@LEVEL=$(1) ECO_STEP=$(2) $(3) $(OPENROAD) $(or $(5),eco/eco.tcl) > build/eco/$(1)/logs/$(2)$(4).log 2>&1 || \
	  { tail -30 build/eco/$(1)/logs/$(2)$(4).log; exit 1; }
endef

# the route session of a round, through the wrapper that retries a router stop on a pin without access.
# The access file's path is absolute, since eco/eco.tcl runs the session inside build/eco/LEVEL: with a
# path from the checkout's root the session found no file, removed no wires, and stopped on the same pin
# again (control's first round in run rev-0305)
define eco_route
	@mkdir -p build/eco/$(1)/logs
	@echo "[$(1) eco] route$(3)"
	@LEVEL=$(1) ECO_STEP=route $(2) scripts/eco_route.sh $(CURDIR)/build/eco/$(1)/round/access$(3).txt \
	  build/eco/$(1)/logs/route$(3).log $(OPENROAD) eco/eco.tcl || { tail -30 build/eco/$(1)/logs/route$(3).log; exit 1; }
endef

# the level's ECO folder: constraints patched on a copy, the kit, and at the top the partitions' ECO
# views and layouts in the places where the flow looks for the base's
define eco_rules
$(1)-eco-final: build/eco/$(1)/final.odb build/eco/$(1)/final.gds

# each step reruns when the content of its inputs changes, not their dates, as the base's stages do
build/eco/$(1)/.constraints.stamp: FORCE
	$$(call stamp,constraints/$(1).func.sdc constraints/$(1).shift.sdc eco/$(1).patch,)
build/eco/$(1)/constraints/$(1).func.sdc build/eco/$(1)/constraints/$(1).shift.sdc &: build/eco/$(1)/.constraints.stamp
	@rm -rf build/eco/$(1)/constraints
	@mkdir -p build/eco/$(1)/constraints build/eco/$(1)/build
	@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc build/eco/$(1)/constraints/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/eco/$(1) < eco/$(1).patch
	@ln -sfn ../../../kit build/eco/$(1)/build/kit
	@for module in $(2); do ln -sfn ../../$$$$module build/eco/$(1)/build/$$$$module; done

# three rounds, four at the top, as the base's stage has four: each later round repairs, on the extraction that the round
# before wrote after its route, what that round's new nets brought. One round alone left control at
# -14.6 ps of setup (run eco-rev-1215), since its 148 slew and 66 hold buffers were timed without wire
build/eco/$(1)/.round.stamp: build/$(1)/$(ECO_START) build/eco/$(1)/constraints/$(1).func.sdc \
  build/eco/$(1)/constraints/$(1).shift.sdc $(3) $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(ECO_SCRIPTS_ALL) flow/$(1).tcl,$(OPENROAD_VERSION))
build/eco/$(1)/round/8_eco_1.odb: build/eco/$(1)/.round.stamp
	@rm -rf build/eco/$(1)/round
	@mkdir -p build/eco/$(1)/round
	@cp build/$(1)/$(ECO_START) build/eco/$(1)/round/7_route.odb
	$$(call eco_run,$(1),extract,ECO_OUT=8_eco_1)
	$$(call eco_run,$(1),repair,ECO_OUT=8_eco_1,_1)
	$$(call eco_route,$(1),ECO_OUT=8_eco_1,_1)
build/eco/$(1)/round/8_eco_2.odb: build/eco/$(1)/round/8_eco_1.odb
	$$(call eco_run,$(1),repair,ECO_IN=8_eco_1.odb ECO_OUT=8_eco_2 ECO_SPEF=reports/8_eco_1_out.spef,_2)
	$$(call eco_route,$(1),ECO_OUT=8_eco_2,_2)
ifeq ($(5),)
build/eco/$(1)/round/8_eco.odb: build/eco/$(1)/round/8_eco_2.odb
	$$(call eco_run,$(1),repair,ECO_IN=8_eco_2.odb ECO_OUT=8_eco ECO_SPEF=reports/8_eco_2_out.spef,_3)
	$$(call eco_route,$(1),ECO_OUT=8_eco,_3)
else
# A level with a fourth round ($(5)) runs the third as a last round too, which moves no driver, and keeps
# its database and extraction as 8_eco_3; the fourth then repairs, on that extraction, what the third
# round's route brought. At the top, rev-1819's third round left place11338/A at 115.7 ps, on a BUFx3 net
# that its route had changed, and _15100_/B at 90.3 ps, whose driver each round had sized against the
# round before's extraction (sign-off run top-eco-2314)
build/eco/$(1)/round/8_eco_3.odb: build/eco/$(1)/round/8_eco_2.odb
	$$(call eco_run,$(1),repair,ECO_IN=8_eco_2.odb ECO_OUT=8_eco ECO_SPEF=reports/8_eco_2_out.spef,_3)
	$$(call eco_route,$(1),ECO_OUT=8_eco,_3)
	@mv build/eco/$(1)/round/8_eco.odb build/eco/$(1)/round/8_eco_3.odb
	@mv build/eco/$(1)/round/reports/8_eco_out.spef build/eco/$(1)/round/reports/8_eco_3_out.spef
# The fourth round's repair also gives a partition input that another partition drives a hold buffer when
# the views give it less than 12 ps (eco/cross_hold.tcl)
build/eco/$(1)/round/8_eco.odb: build/eco/$(1)/round/8_eco_3.odb eco/cross_hold.tcl
	$$(call eco_run,$(1),repair,ECO_IN=8_eco_3.odb ECO_OUT=8_eco ECO_SPEF=reports/8_eco_3_out.spef,_4,eco/cross_hold.tcl)
	$$(call eco_route,$(1),ECO_OUT=8_eco,_4)
endif

# finish.tcl takes 8_eco.odb, which here is the round's result
build/eco/$(1)/.final.stamp: build/eco/$(1)/round/8_eco.odb build/eco/$(1)/constraints/$(1).func.sdc $(4) \
  $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) eco/eco.tcl flow/finish.tcl flow/gds.py $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION) $(FLOW_HOME))
build/eco/$(1)/final.odb build/eco/$(1)/final.gds build/eco/$(1)/final.spef build/eco/$(1)/final.v \
  build/eco/$(1)/reports/clock_latency.txt &: build/eco/$(1)/.final.stamp
	@ln -sfn round/8_eco.odb build/eco/$(1)/8_eco.odb
	$$(call eco_run,$(1),final)
endef

# the final stage writes the netlist with the database, which the base's rule does not name
$(foreach l,$(LEVELS),$(eval build/$(l)/final.v: build/$(l)/final.odb ;))

$(foreach p,$(PARTITIONS),$(eval $(call eco_rules,$(p),,,,)))
$(eval $(call eco_rules,drf_top,$(PARTITIONS),$(ECO_VIEWS),$(ECO_LAYOUTS),fourth))

# timing views and LEF of a partition's ECO layout, one corner a session
eco-views: $(ECO_VIEWS)
define eco_view_rules
build/eco/$(1)/.abstract.stamp: build/eco/$(1)/final.odb build/eco/$(1)/final.spef \
  build/eco/$(1)/constraints/$(1).func.sdc $(KIT_LIBS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) eco/eco.tcl flow/abstract.tcl $(FLOW_COMMON) flow/$(1).tcl,$(OPENROAD_VERSION))
build/eco/$(1)/abstract/$(1).lef: build/eco/$(1)/.abstract.stamp
	$$(call eco_run,$(1),abstract,ABSTRACT_STAGE=final CORNER=lef,_lef)
build/eco/$(1)/abstract/$(1)_%.lib: build/eco/$(1)/.abstract.stamp
	$$(call eco_run,$(1),abstract,ABSTRACT_STAGE=final CORNER=$$*,_$$*)
endef
$(foreach p,$(PARTITIONS),$(eval $(call eco_view_rules,$(p))))

# the top's own views, for hand-off only
$(eval $(call abstract_rules,drf_top))
$(eval $(call eco_view_rules,drf_top))

# sign-off of the ECO levels, each recorded like the base's; the top's levels check reads the
# partitions' ECO runs
define eco_signoff_rules
signoff-$(1)_eco: build/eco/$(1)/final.gds build/eco/$(1)/final.v $(2)
	@mkdir -p build/signoff
	@echo "[signoff] $(1)_eco"
	@status=0; signoff run signoff/$(1)_eco.toml --record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff/$(1)_eco.log 2>&1 || status=$$$$?; \
	  echo $$$$status > build/signoff/$(1)_eco.status; tail -1 build/signoff/$(1)_eco.log
endef
$(foreach p,$(PARTITIONS),$(eval $(call eco_signoff_rules,$(p),signoff-$(p))))
$(eval $(call eco_signoff_rules,drf_top,signoff-drf_top $(addsuffix _eco,$(addprefix signoff-,$(PARTITIONS)))))

# the stepping's own checks at every level: its margins in the constraints that sign-off reads, the
# share of changed instances, and the grid and macros; then the base's own checks on the revision's
# databases (flat timing, the clock tree, idle power, SLVT share, hold buffers and the scan shift)
eco-own-checks: signoff-drf_top_eco
	@status=0; for level in $(LEVELS); do \
	  python3 scripts/eco_targets.py signoff/$${level}_eco.toml || status=1; \
	  python3 scripts/eco_share.py build/signoff/$${level}_eco/report.json build/signoff/$$level/report.json || status=1; \
	  LEVEL=$$level BASE_ODB=build/$$level/final.odb ECO_ODB=build/eco/$$level/final.odb \
	    $(OPENROAD) scripts/eco_freeze.tcl 2>&1 | grep "^\(PASS\|FAIL\|  \)" || status=1; \
	done > build/eco_own_checks.log; \
	REVISION=eco THREADS=$(THREADS) scripts/own_checks.sh >> build/eco_own_checks.log 2>&1 || status=1; \
	echo $$status > build/eco_own_checks.status; grep -h "^\(PASS\|FAIL\)" build/eco_own_checks.log

eco-own-checks-bad:
	tests/cases/eco/bad_inputs.sh

signoff-eco: signoff-drf_top_eco eco-own-checks
	@status=0; for level in $(LEVELS); do \
	  echo "$${level}_eco: $$(tail -1 build/signoff/$${level}_eco.log)"; \
	  [ "$$(cat build/signoff/$${level}_eco.status)" = 0 ] || status=1; \
	done; [ "$$(cat build/eco_own_checks.status)" = 0 ] || status=1; exit $$status

signoff: signoff-eco

# hand-off views of both revisions from their final databases: layout, abstract, Liberty at each
# corner, netlist, parasitics and the constraints of each mode, written as plain SDC on the final layout
handoff_base = build/$(1)
handoff_eco = build/eco/$(1)
handoff_sdc_base = constraints
handoff_sdc_eco = build/eco/$(1)/constraints
# the folder that a revision's flow runs in, and its build folder from there
handoff_root_base = .
handoff_root_eco = build/eco/$(1)
handoff_build_base = build/$(1)
handoff_build_eco = .
HANDOFF := $(foreach r,base eco,$(foreach l,$(LEVELS),build/handoff/$(r)/$(l)/.done))
handoff: $(HANDOFF)

define handoff_rules
build/handoff/$(1)/$(2)/.done: $(call handoff_$(1),$(2))/final.gds $(call handoff_$(1),$(2))/final.v \
  $(call handoff_$(1),$(2))/final.spef $(call handoff_$(1),$(2))/abstract/$(2).lef \
  $(foreach c,$(CORNERS),$(call handoff_$(1),$(2))/abstract/$(2)_$(c).lib) \
  $(foreach m,func shift,$(call handoff_sdc_$(1),$(2))/$(2).$(m).sdc)
	@rm -rf $$(@D)
	@mkdir -p $$(@D) build/handoff/logs
	@echo "[handoff] $(1) $(2)"
	@cp $(call handoff_$(1),$(2))/final.gds $$(@D)/$(2).gds
	@cp $(call handoff_$(1),$(2))/final.v $$(@D)/$(2).v
	@cp $(call handoff_$(1),$(2))/final.spef $$(@D)/$(2).spef
	@cp $(call handoff_$(1),$(2))/abstract/$(2).lef $$(@D)/$(2).lef
	@for corner in $(CORNERS); do cp $(call handoff_$(1),$(2))/abstract/$(2)_$$$$corner.lib $$(@D)/; done
	@for mode in func shift; do \
	  out=$$$$(realpath $$(@D))/$(2).$$$$mode.sdc; root=$$$$(pwd); \
	  ( cd $(call handoff_root_$(1),$(2)) && LEVEL=$(2) BUILD_DIR=$(call handoff_build_$(1),$(2)) MODE=$$$$mode SDC_OUT=$$$$out \
	    $(OPENROAD) $$$$root/flow/handoff_sdc.tcl ) > build/handoff/logs/$(1)_$(2)_$$$$mode.log 2>&1 || \
	    { tail -20 build/handoff/logs/$(1)_$(2)_$$$$mode.log; exit 1; }; \
	done
	@touch $$@
endef
$(foreach r,base eco,$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(r),$(l)))))

# release 1.0: make signoff once, every level of both revisions and the own checks, with the sign-off
# command's release bars, under which an open item fails. Each run writes its usual folder and record,
# so the top's levels check reads the partitions' release runs
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
