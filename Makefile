SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

export FLOW_HOME ?= /opt/orfs/flow

LEVELS := udp_copy flores_udp
STAGES := floorplan pdn global_place placed cts grt routed eco timing_eco final
# Thread counts are pinned, since a run repeats exactly only at the same count.
THREADS := 8
ROUTE_THREADS := 12
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit
STA := sta -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys
KLAYOUT := klayout
SIGNOFF := signoff

include flow/files.mk
include flow/handoff.mk

# Stages are redone when the content of their sources changes, never for a date alone.
# Each stage has a stamp (build/LEVEL/STAGE.inputs) with the sha1 of its sources, rewritten only when that changes,
# so a checkout laid anew keeps the results in build/. Results inside build/ are still compared by date.
define stamp
@mkdir -p $(@D)
@sha1sum $(sort $(1)) > $@.new
@echo "FLOW_HOME $(FLOW_HOME)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

build/%/synth.inputs: FORCE
	$(call stamp,$(RTL_$*) $(FLOW_COMMON_$*) flow/lib/synth.tcl)

build/%/floorplan.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$*/floorplan.tcl)

build/%/pdn.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(PDN_$*) flow/lib/pdn.tcl)

build/%/global_place.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/global_place.tcl flow/lib/scan.tcl)

build/%/placed.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/place.tcl)

build/%/cts.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/cts.tcl flow/lib/clock_buffers.tcl)

build/%/grt.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/grt.tcl flow/lib/hold_cells.tcl)

build/%/routed.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) flow/lib/route.tcl)

build/%/eco.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_repairs.tcl flow/lib/extract.tcl flow/lib/hold_cells.tcl flow/lib/clock_buffers.tcl flow/lib/port_buffers.tcl)

build/%/timing_eco.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) flow/lib/timing_eco.tcl flow/lib/apply_swaps.tcl flow/lib/extract.tcl)

build/%/final.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) flow/lib/finish.tcl)

build/%/views.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_$*) $(SDC_$*) constraints/$*/views.sdc flow/lib/views.tcl flow/lib/extract.tcl)

build/%/layout.inputs: FORCE
	$(call stamp,flow/lib/setup.tcl flow/lib/picture.tcl flow/lib/picture.py)

# run one stage script and keep its log and run time
define run_stage
mkdir -p build/$*/logs
start=$$SECONDS; \
LEVEL=$* $(or $(2),$(OPENROAD)) -log build/$*/logs/$(1).log flow/lib/$(1).tcl; \
echo "$(1) $$((SECONDS - start)) s" >> build/$*/logs/times.txt
endef

build/%/synth.v: build/%/synth.inputs
	mkdir -p build/$*/logs
	start=$$SECONDS; \
	LEVEL=$* RTL_FILES="$(RTL_$*)" $(YOSYS) -q -l build/$*/logs/synth.log -c flow/lib/synth.tcl; \
	echo "synth $$((SECONDS - start)) s" >> build/$*/logs/times.txt

build/%/floorplan.odb: build/%/synth.v build/%/floorplan.inputs $$(VIEWS_$$*)
	$(call run_stage,floorplan)

build/%/pdn.odb: build/%/floorplan.odb build/%/pdn.inputs
	$(call run_stage,pdn)

build/%/global_place.odb: build/%/pdn.odb build/%/global_place.inputs
	$(call run_stage,global_place)

build/%/placed.odb: build/%/global_place.odb build/%/placed.inputs
	$(call run_stage,place)

build/%/cts.odb: build/%/placed.odb build/%/cts.inputs
	$(call run_stage,cts)

build/%/grt.odb: build/%/cts.odb build/%/grt.inputs
	$(call run_stage,grt)

build/%/routed.odb: build/%/grt.odb build/%/routed.inputs
	$(call run_stage,route,$(OPENROAD_ROUTE))

# The ECO's route keeps the untouched wires. Where the router cannot finish that way, the whole ECO placement is
# routed again on its guides.
# Both levels start with the whole route. On udp_copy (run 34) the incremental route laid every net again over
# the kept wires and stood at 1.87 million violations after 80% of its first pass, while the whole route was clean.
ECO_ROUTE_flores_udp := whole
ECO_ROUTE_udp_copy := whole
build/%/eco.odb: build/%/routed.odb build/%/eco.inputs
	$(call run_stage,eco)
	start=$$SECONDS; \
	if ! LEVEL=$* ECO_ROUTE=$(ECO_ROUTE_$*) $(OPENROAD_ROUTE) -log build/$*/logs/eco_route.log flow/lib/eco_route.tcl; then \
	  echo "incremental eco route failed, the whole eco placement is routed again"; \
	  LEVEL=$* ECO_ROUTE=whole $(OPENROAD_ROUTE) -log build/$*/logs/eco_route_whole.log flow/lib/eco_route.tcl; \
	fi; \
	echo "eco_route $$((SECONDS - start)) s" >> build/$*/logs/times.txt

# The swaps are chosen on extracted parasitics and applied to the routed database in a session of its own.
build/%/timing_eco.odb: build/%/eco.odb build/%/timing_eco.inputs
	$(call run_stage,timing_eco)
	$(call run_stage,apply_swaps)

build/%/final.odb: build/%/timing_eco.odb build/%/final.inputs $$(GDS_$$*)
	$(call run_stage,finish)

build/%/final.gds: build/%/final.odb
	test -s $@

# Fill and GDS straight from the routed database, without the eco stage, as for the first sign-off runs.
# Run it for udp_copy before flores_udp, whose GDS takes the partition's.
define finish_routed
finish-routed-$(1): build/$(1)/routed.odb
	mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=routed $$(OPENROAD) -log build/$(1)/logs/finish_routed.log flow/lib/finish.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call finish_routed,$(level))))

# One session a corner, so the fast view keeps its own clock-to-output.
# The views come from the finished database; VIEW_STAGE=grt (or cts) lets the top start before the partition is routed.
VIEW_STAGE ?= final
export VIEW_STAGE
build/udp_copy/views/udp_copy.lef: build/udp_copy/$(VIEW_STAGE).odb build/udp_copy/views.inputs
	mkdir -p build/udp_copy/views build/udp_copy/logs
	LEVEL=udp_copy CORNERS=slow $(OPENROAD) -log build/udp_copy/logs/views_slow.log flow/lib/views.tcl
	LEVEL=udp_copy CORNERS=fast VIEW_LEF=0 $(OPENROAD) -log build/udp_copy/logs/views_fast.log flow/lib/views.tcl
	LEVEL=udp_copy CORNERS=typical VIEW_LEF=0 $(OPENROAD) -log build/udp_copy/logs/views_typical.log flow/lib/views.tcl

build/udp_copy/views/udp_copy_slow.lib build/udp_copy/views/udp_copy_fast.lib build/udp_copy/views/udp_copy_typical.lib build/udp_copy/views/udp_copy_slow.latency: build/udp_copy/views/udp_copy.lef

# placed layout, drawn from a dump of the database
build/%/layout.png: build/%/placed.odb build/%/layout.inputs
	mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) -log build/$*/logs/picture.log flow/lib/picture.tcl
	$(KLAYOUT) -zz -rd boxes=build/$*/layout.tsv -rd image=$@ -r flow/lib/picture.py

# routed layout, drawn from the GDS with the signal metals only
build/%/routed.png: build/%/final.gds flow/lib/routed_picture.py
	$(KLAYOUT) -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$@ -r flow/lib/routed_picture.py

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/placed.odb))
$(foreach level,$(LEVELS),$(eval clean-$(level): ; rm -rf build/$(level)))
views-udp_copy: build/udp_copy/views/udp_copy.lef
pictures: $(foreach level,$(LEVELS),build/$(level)/layout.png build/$(level)/routed.png)

# rerun one stage from the database that exists, without its prerequisites
redo-%:
	stage=$(word 1,$(subst -, ,$*)); \
	level=$(patsubst $(word 1,$(subst -, ,$*))-%,%,$*); \
	script=$$stage; [ $$stage = placed ] && script=place; [ $$stage = routed ] && script=route; [ $$stage = final ] && script=finish; \
	mkdir -p build/$$level/logs; \
	LEVEL=$$level $(OPENROAD) -log build/$$level/logs/$$script.log flow/lib/$$script.tcl

ci-flow: build/udp_copy/global_place.odb
	LEVEL=udp_copy STAGE=global_place $(OPENROAD) -log build/udp_copy/logs/checks.log flow/lib/checks.tcl

# Every step runs even when an earlier one fails, and the target fails at the end if any did.
# The RTL checks run beside the flow. The bad floorplan case passes only if its check fails on the moved pin.
CI_JOBS ?= 4
ci:
	mkdir -p build/ci
	rm -f build/ci/status.txt
	@step() { \
	  name=$$1; shift; start=$$SECONDS; \
	  if "$$@" > build/ci/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$name $$((SECONDS - start)) s" | tee -a build/ci/status.txt; \
	}; \
	bad_case() { \
	  python3 tests/check_floorplan.py --level udp_copy --stage placed --case tests/cases/pin_on_wrong_side.tcl; \
	  [ $$? -eq 1 ] && grep -q '^FAIL udp_copy:pins/sides: .*fill_valid' build/ci/floorplan_bad_case.log; \
	}; \
	step signoff_udp_copy $(SIGNOFF) run signoff/udp_copy.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/udp_copy & \
	step signoff_flores_udp $(SIGNOFF) run signoff/flores_udp.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/flores_udp & \
	step synth_flores_udp $(MAKE) --no-print-directory synth-flores_udp & \
	step flow $(MAKE) --no-print-directory ci-flow; \
	wait; \
	step early_udp_copy $(SIGNOFF) run signoff/udp_copy.toml -j $(CI_JOBS) --early build/udp_copy/global_place.odb --out build/ci/udp_copy_early & \
	step views_udp_copy $(MAKE) --no-print-directory VIEW_STAGE=placed views-udp_copy; \
	step early_flores_udp $(SIGNOFF) run signoff/flores_udp.toml -j $(CI_JOBS) --early build/flores_udp/synth.v --out build/ci/flores_udp_early; \
	wait; \
	step floorplan_udp_copy python3 tests/check_floorplan.py --level udp_copy --stage placed; \
	step floorplan_bad_case bad_case
	! grep -q '^FAIL' build/ci/status.txt

.PHONY: FORCE ci ci-flow pictures views-udp_copy $(foreach level,$(LEVELS),finish-routed-$(level)) $(foreach level,$(LEVELS),synth-$(level) place-$(level) clean-$(level) $(foreach stage,$(STAGES),$(stage)-$(level)))

# bump feed points for the top's drop analysis, kept in signoff/ as a generated file
power-sources: build/flores_udp/pdn.odb
	LEVEL=flores_udp STAGE=pdn $(OPENROAD) -log build/flores_udp/logs/sources.log flow/flores_udp/sources.tcl
	{ echo "# generated by flow/flores_udp/sources.tcl (make power-sources): the VDD, VDD_TC and VSS bumps as feed points on M9"; \
	  cat build/flores_udp/power_sources.toml; } > signoff/flores_udp.sources.toml

.PHONY: power-sources

# power intent on the top database, and the two bad inputs that the check must reject
UPF_ODB ?= build/flores_udp/final.odb
check-upf:
	mkdir -p build/checks/upf
	ODB=$(UPF_ODB) $(OPENROAD) -log build/checks/upf/check.log scripts/check_upf.tcl

check-upf-cases: build/flores_udp/synth.v $(VIEWS_flores_udp)
	mkdir -p build/checks/upf
	NETLIST=build/flores_udp/synth.v $(OPENROAD) scripts/check_upf.tcl > build/checks/upf/clean_netlist.log 2>&1
	sed -f tests/cases/upf_wrong_instance.sed upf/flores_udp.upf > build/checks/upf/wrong_instance.upf
	status=0; \
	UPF=build/checks/upf/wrong_instance.upf NETLIST=build/flores_udp/synth.v $(OPENROAD) scripts/check_upf.tcl \
	  > build/checks/upf/wrong_instance.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^fail: PD_COPY element copy_engine is no instance' build/checks/upf/wrong_instance.log
	sed -f tests/cases/upf_clamp_removed.sed build/flores_udp/synth.v > build/checks/upf/clamp_removed.v
	status=0; \
	NETLIST=build/checks/upf/clamp_removed.v $(OPENROAD) scripts/check_upf.tcl \
	  > build/checks/upf/clamp_removed.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^fail: copy/walk_data\[17\] reaches walk_data_17_bypass/A without a clamp' build/checks/upf/clamp_removed.log

# Sign-off from a clean checkout: both levels to GDS, a whole sign-off run of each, the project's own checks, and
# the hand-off views with their timing model check. As in ci, every step runs whatever failed before it, and the
# target fails at the end if any step did. The partition's sign-off and its own checks run beside the top's
# flow, which reads nothing that they write, and the hand-off runs beside the top's checks. The checks that
# simulate netlists share build/checks/models, so they never run two at a time, and the one make beside
# another is the hand-off's, after every make whose prerequisites share its stage stamps.
SIGNOFF_JOBS ?= 8
# the figures of a whole run are recorded in runs/signoff.csv; SIGNOFF_RECORD= leaves the record as it is
SIGNOFF_RECORD ?= --record
# make is called through a variable, so make -n prints the steps and runs none of them
SIGNOFF_MAKE = $(MAKE) --no-print-directory
signoff:
	mkdir -p build/signoff_steps
	rm -f build/signoff_steps/status.txt
	@step() { \
	  name=$$1; shift; start=$$SECONDS; \
	  if "$$@" > build/signoff_steps/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$name $$((SECONDS - start)) s" | tee -a build/signoff_steps/status.txt; \
	}; \
	step final_udp_copy $(SIGNOFF_MAKE) build/udp_copy/final.gds; \
	step views_udp_copy $(SIGNOFF_MAKE) views-udp_copy; \
	{ \
	  step signoff_udp_copy $(SIGNOFF) run signoff/udp_copy.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out build/signoff/udp_copy; \
	  step reset_udp_copy python3 scripts/check_reset.py udp_copy; \
	  step scan_udp_copy python3 scripts/check_scan.py udp_copy; \
	} & partition=$$!; \
	step final_flores_udp $(SIGNOFF_MAKE) build/flores_udp/final.gds; \
	wait $$partition; \
	step signoff_flores_udp $(SIGNOFF) run signoff/flores_udp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out build/signoff/flores_udp; \
	step upf $(SIGNOFF_MAKE) check-upf; \
	step upf_cases $(SIGNOFF_MAKE) check-upf-cases; \
	{ \
	  step handoff $(SIGNOFF_MAKE) handoff; \
	  step timing_model $(SIGNOFF_MAKE) check-timing-model; \
	  step timing_model_cases $(SIGNOFF_MAKE) check-timing-model-cases; \
	} & views=$$!; \
	step reset_flores_udp python3 scripts/check_reset.py flores_udp; \
	step isolation python3 scripts/check_isolation.py; \
	step isolation_cases $(SIGNOFF_MAKE) check-isolation-cases; \
	step scan_flores_udp python3 scripts/check_scan.py flores_udp; \
	step mbist python3 scripts/check_mbist.py; \
	step test_cases $(SIGNOFF_MAKE) check-test-cases; \
	step figures python3 scripts/check_figures.py; \
	step flat_timing python3 scripts/check_flat_timing.py; \
	wait $$views
	@echo "steps:"; sed 's/^/  /' build/signoff_steps/status.txt
	! grep -q '^FAIL' build/signoff_steps/status.txt

# The release bars on the databases that make signoff built and recorded. A release run compares its figures
# with runs/signoff.csv and cannot write it, so it follows the recorded run.
release:
	$(SIGNOFF) run signoff/udp_copy.toml -j $(SIGNOFF_JOBS) --release --out build/release/udp_copy \
	  | tee build/release_udp_copy.log
	$(SIGNOFF) run signoff/flores_udp.toml -j $(SIGNOFF_JOBS) --release --out build/release/flores_udp \
	  | tee build/release_flores_udp.log

.PHONY: signoff release check-upf check-upf-cases check-isolation-cases

# The isolation check must fail with a clamp held open and with an always-on flop fed ahead of its clamp.
check-isolation-cases:
	mkdir -p build/checks
	status=0; python3 scripts/check_isolation.py --case tests/cases/isolation_clamp_open.sed \
	  > build/checks/isolation_clamp_open.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL isolation_clamp_open: cycle [0-9]*: clamp isolation_clamps\.g_walk_valid\[0\]\.' build/checks/isolation_clamp_open.log
	status=0; python3 scripts/check_isolation.py --case tests/cases/isolation_unclamped_flop.sed \
	  > build/checks/isolation_unclamped_flop.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL isolation_unclamped_flop: cycle [0-9]*: always-on flop arbiter\.g_walker\[0\]\.u_queue\.tail_data\[17\]' build/checks/isolation_unclamped_flop.log

# bad inputs that the MBIST and scan checks must reject, each for its own cause
CHECKS_DIR ?= build/checks
CASE_NETLIST_flores_udp ?= build/signoff/flores_udp/layout/final.v
CASE_NETLIST_udp_copy ?= build/signoff/udp_copy/layout/final.v
CASE_CHAINS_flores_udp ?= build/flores_udp/scan_chains.txt
CASE_PLACED_flores_udp ?= build/flores_udp/placed.odb
CASE_CHAINS_udp_copy ?= build/udp_copy/scan_chains.txt
CASES = $(CHECKS_DIR)/cases
check-test-cases:
	mkdir -p $(CASES)
	sed -f tests/cases/mbist_fail_clamp_closed.sed $(CASE_NETLIST_flores_udp) > $(CASES)/mbist_fail_clamp_closed.v
	status=0; \
	python3 scripts/check_mbist.py --netlist $(CASES)/mbist_fail_clamp_closed.v --copy-netlist $(CASE_NETLIST_udp_copy) \
	  > $(CASES)/mbist_fail_clamp_closed.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL mbist: .*fail bit 9 ([^)]*) is 1, expected 0: .*bist_fail\[1\] stayed 0' $(CASES)/mbist_fail_clamp_closed.log
	sed -f tests/cases/mbist_read_enable_cut.sed $(CASE_NETLIST_flores_udp) > $(CASES)/mbist_read_enable_cut.v
	status=0; \
	python3 scripts/check_mbist.py --netlist $(CASES)/mbist_read_enable_cut.v --copy-netlist $(CASE_NETLIST_udp_copy) \
	  > $(CASES)/mbist_read_enable_cut.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL mbist: .*fail bit 2 ([^)]*) saw [0-9]* writes and 0 reads' $(CASES)/mbist_read_enable_cut.log
	sed -f tests/cases/scan_chain_cut.sed $(CASE_NETLIST_flores_udp) > $(CASES)/scan_chain_cut.v
	status=0; \
	python3 scripts/check_scan.py flores_udp --netlist $(CASES)/scan_chain_cut.v --chains $(CASE_CHAINS_flores_udp) \
	  --copy-netlist $(CASE_NETLIST_udp_copy) --copy-chains $(CASE_CHAINS_udp_copy) > $(CASES)/scan_chain_cut.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL scan_flores_udp: chain 3: scan_out does not follow scan_in and holds 0, so the chain is broken; every cell holds' $(CASES)/scan_chain_cut.log
	sed -f tests/cases/scan_output_inverted.sed $(CASE_NETLIST_flores_udp) > $(CASES)/scan_output_inverted.v
	status=0; \
	python3 scripts/check_scan.py flores_udp --netlist $(CASES)/scan_output_inverted.v --chains $(CASE_CHAINS_flores_udp) \
	  --copy-netlist $(CASE_NETLIST_udp_copy) --copy-chains $(CASE_CHAINS_udp_copy) > $(CASES)/scan_output_inverted.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL scan_flores_udp: chain 7: scan_out follows scan_in after [0-9]* shifts without inversion, but the chain file gives [0-9]* cells with inversion' $(CASES)/scan_output_inverted.log
	sed -f tests/cases/scan_chain_inversion.sed $(CASE_CHAINS_udp_copy) > $(CASES)/scan_chain_inversion.txt
	status=0; \
	python3 scripts/check_scan.py udp_copy --netlist $(CASE_NETLIST_udp_copy) --chains $(CASES)/scan_chain_inversion.txt \
	  > $(CASES)/scan_chain_inversion.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL scan_udp_copy: 1 chain cells are listed with an output polarity .* listed with Q, which has only QN' $(CASES)/scan_chain_inversion.log
	sed -f tests/cases/scan_chains_swapped.sed $(CASE_CHAINS_udp_copy) > $(CASES)/scan_chains_swapped.txt
	status=0; \
	python3 scripts/check_scan.py udp_copy --netlist $(CASE_NETLIST_udp_copy) --chains $(CASES)/scan_chains_swapped.txt \
	  > $(CASES)/scan_chains_swapped.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL scan_udp_copy: chain 18: scan_out follows scan_in after [0-9]* shifts .*, but the chain file gives [0-9]* cells' $(CASES)/scan_chains_swapped.log
	sed -f tests/cases/reset_rst_n_cut.sed $(CASE_NETLIST_flores_udp) > $(CASES)/reset_rst_n_cut.v
	status=0; \
	python3 scripts/check_reset.py flores_udp --netlist $(CASES)/reset_rst_n_cut.v --copy-netlist $(CASE_NETLIST_udp_copy) \
	  > $(CASES)/reset_rst_n_cut.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL reset_flores_udp: iss_credit is 0*x at ' $(CASES)/reset_rst_n_cut.log
	sed -f tests/cases/reset_tc_reset_cut.sed $(CASE_NETLIST_udp_copy) > $(CASES)/reset_tc_reset_cut.v
	status=0; \
	python3 scripts/check_reset.py udp_copy --netlist $(CASES)/reset_tc_reset_cut.v \
	  > $(CASES)/reset_tc_reset_cut.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL reset_udp_copy: walk_valid is 0*x* at ' $(CASES)/reset_tc_reset_cut.log
	sed -f tests/cases/slvt_everywhere.sed $(CASE_NETLIST_flores_udp) > $(CASES)/slvt_everywhere.v
	status=0; \
	python3 scripts/check_figures.py --only slvt --netlist flores_udp=$(CASES)/slvt_everywhere.v --netlist udp_copy=$(CASE_NETLIST_udp_copy) \
	  > $(CASES)/slvt_everywhere.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^SLVT share above 35% in flores_udp, both$$' $(CASES)/slvt_everywhere.log
	status=0; \
	python3 scripts/check_figures.py --only ir --report flores_udp=tests/cases/ir_drop_flores_udp.json --report udp_copy=tests/cases/ir_drop_udp_copy.json \
	  > $(CASES)/ir_drop.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^drop above 2.4% on VDD_TC$$' $(CASES)/ir_drop.log
	$(foreach case,core_enlarged cells_added,\
	  echo 'read_db $(CASE_PLACED_flores_udp); source tests/cases/utilization_$(case).tcl; write_db $(CASES)/utilization_$(case).odb' \
	    > $(CASES)/utilization_$(case).tcl; \
	  $(OPENROAD) $(CASES)/utilization_$(case).tcl > $(CASES)/utilization_$(case)_edit.log 2>&1;)
	status=0; \
	python3 scripts/check_figures.py --only utilization --placed flores_udp=$(CASES)/utilization_core_enlarged.odb \
	  > $(CASES)/utilization_core_enlarged.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^starting utilization 53\.[0-9][0-9]% is below 53\.5%$$' $(CASES)/utilization_core_enlarged.log
	status=0; \
	python3 scripts/check_figures.py --only utilization --placed flores_udp=$(CASES)/utilization_cells_added.odb \
	  > $(CASES)/utilization_cells_added.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^starting utilization 54\.[0-9][0-9]% is not below 54\.5%$$' $(CASES)/utilization_cells_added.log

.PHONY: check-test-cases
