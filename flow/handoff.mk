# hand-off inputs, each of which can be taken from elsewhere than build/
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB_flores_udp ?= build/flores_udp/final.odb
HANDOFF_ODB_udp_copy ?= build/udp_copy/final.odb
HANDOFF_GDS_flores_udp ?= build/flores_udp/final.gds
HANDOFF_GDS_udp_copy ?= build/udp_copy/final.gds
HANDOFF_NETLIST_flores_udp ?= build/flores_udp/final.v
HANDOFF_NETLIST_udp_copy ?= build/udp_copy/final.v
HANDOFF_PARASITICS_flores_udp ?= build/signoff/flores_udp/parasitics
HANDOFF_PARASITICS_udp_copy ?= build/signoff/udp_copy/parasitics
HANDOFF_COPY_VIEWS ?= build/udp_copy/views
HANDOFF_LOGS ?= build/flores_udp/logs

HANDOFF_CORNERS := slow typical fast
handoff_code_slow := SS
handoff_code_typical := TT
handoff_code_fast := FF
HANDOFF_MODES_flores_udp := func tc_off shift capture mbist
HANDOFF_MODES_udp_copy := func shift capture mbist

handoff_spef = $(HANDOFF_PARASITICS_$(1))/$(handoff_code_$(2)).spef
HANDOFF_SPEFS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))
HANDOFF_VIEWS := $(HANDOFF_COPY_VIEWS)/udp_copy.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COPY_VIEWS)/udp_copy_$(corner).lib)
HANDOFF_SOURCES := $(wildcard constraints/flores_udp/*.sdc constraints/udp_copy/*.sdc) /opt/signoff/sdc.tcl upf/flores_udp.upf \
  flow/lib/setup.tcl flow/flores_udp/settings.tcl flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl \
  flow/lib/flat_design.tcl flow/lib/handoff_flat.tcl scripts/handoff_model.py

# The manifest is written last and stands for the whole hand-off.
# Sign-off writes its parasitics in a run of its own, which make does not track, and the partition's views may still
# be those from its post-tree database (VIEW_STAGE=cts). Parasitics or views older than their database are refused.
$(HANDOFF_DIR)/manifest.sha1: $(foreach level,$(LEVELS),$(HANDOFF_ODB_$(level)) $(HANDOFF_GDS_$(level))) \
    $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SOURCES)
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  if [ $(call handoff_spef,$(level),$(corner)) -ot $(HANDOFF_ODB_$(level)) ]; then \
	    echo "$(call handoff_spef,$(level),$(corner)) is older than $(HANDOFF_ODB_$(level)): run sign-off again"; exit 1; \
	  fi;))
	$(foreach corner,$(HANDOFF_CORNERS),\
	  if [ $(HANDOFF_COPY_VIEWS)/udp_copy_$(corner).lib -ot $(HANDOFF_ODB_udp_copy) ]; then \
	    echo "$(HANDOFF_COPY_VIEWS)/udp_copy_$(corner).lib is older than $(HANDOFF_ODB_udp_copy): make -B views-udp_copy"; exit 1; \
	  fi;)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS)

# layout, power intent and netlists
	cp $(HANDOFF_GDS_flores_udp) $(HANDOFF_DIR)/flores_udp.gds
	cp upf/flores_udp.upf $(HANDOFF_DIR)/flores_udp.upf
	$(foreach level,$(LEVELS),cp $(HANDOFF_NETLIST_$(level)) $(HANDOFF_DIR)/netlist/$(level).v;)

# sign-off parasitics under the flow's corner names
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF_DIR)/spef/$(level)_$(corner).spef;))

# mode constraints with every sourced file inlined
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
	  tclsh flow/lib/handoff_sdc.tcl constraints/$(level)/$(mode).sdc > $(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc;))

# abstract from the top's database
	LEVEL=flores_udp ODB=$(HANDOFF_ODB_flores_udp) BLOCK_VIEWS=$(HANDOFF_COPY_VIEWS) LEF=$(HANDOFF_DIR)/flores_udp.lef \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_lef.log flow/lib/handoff.tcl > /dev/null

# timing model from both levels' final netlists and parasitics, one session a corner
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=flores_udp CORNERS=$$corner \
	  TOP_NETLIST=$(HANDOFF_DIR)/netlist/flores_udp.v COPY_NETLIST=$(HANDOFF_DIR)/netlist/udp_copy.v \
	  TOP_SPEF=$(HANDOFF_DIR)/spef/flores_udp_$$corner.spef COPY_SPEF=$(HANDOFF_DIR)/spef/udp_copy_$$corner.spef \
	  RAW_LIB=$(HANDOFF_LOGS)/handoff_$${corner}_raw.lib ARRIVALS=$(HANDOFF_LOGS)/handoff_$${corner}_arrivals.txt \
	    $(STA) flow/lib/handoff_flat.tcl > $(HANDOFF_LOGS)/handoff_$$corner.log 2>&1 || exit 1; \
	  ! grep -q '^Error' $(HANDOFF_LOGS)/handoff_$$corner.log; \
	  python3 scripts/handoff_model.py $(HANDOFF_LOGS)/handoff_$${corner}_raw.lib $(HANDOFF_LOGS)/handoff_$${corner}_arrivals.txt \
	    $(HANDOFF_DIR)/lib/flores_udp_$$corner.lib; \
	done

	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.sha1 | LC_ALL=C sort | xargs sha1sum > manifest.sha1

handoff: $(HANDOFF_DIR)/manifest.sha1

# model against timing reported on the handed-off netlists and parasitics
TIMING_MODEL_CHECK ?= build/checks/timing_model
check-timing-model: $(HANDOFF_DIR)/manifest.sha1
	mkdir -p $(TIMING_MODEL_CHECK)
	python3 scripts/compare_timing_model.py --handoff $(HANDOFF_DIR) --work $(TIMING_MODEL_CHECK) --threads $(THREADS) \
	  | tee $(TIMING_MODEL_CHECK)/compare.txt

# The bad cases drop the setup arc of iss_valid from the slow model, and make it 1 ps optimistic in the hold of
# scan_in[13] and 2% short in the clock's longest tree path. Each passes only if the comparison fails on it.
# They reuse the flat timing of the last check-timing-model.
check-timing-model-cases: $(HANDOFF_DIR)/manifest.sha1
	mkdir -p $(TIMING_MODEL_CHECK)/arc_removed $(TIMING_MODEL_CHECK)/optimistic
	awk -v pin='"iss_valid"' -v type=setup_rising ' \
	  group != "" { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0) { if (!(inside && index(group, type))) printf "%s", group; group = "" } next } \
	  /^ *pin\(/ { inside = index($$0, pin) > 0 } \
	  /^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	  { print }' $(HANDOFF_DIR)/lib/flores_udp_slow.lib > $(TIMING_MODEL_CHECK)/arc_removed/flores_udp_slow.lib
	! cmp -s $(HANDOFF_DIR)/lib/flores_udp_slow.lib $(TIMING_MODEL_CHECK)/arc_removed/flores_udp_slow.lib
	status=0; \
	python3 scripts/compare_timing_model.py --handoff $(HANDOFF_DIR) --model $(TIMING_MODEL_CHECK)/arc_removed \
	  --work $(TIMING_MODEL_CHECK) --corners slow --reuse-flat > $(TIMING_MODEL_CHECK)/arc_removed.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^fail slow: iss_valid setup_rising clk: the model lacks this arc' $(TIMING_MODEL_CHECK)/arc_removed.log
	python3 tests/cases/timing_model_optimistic.py $(HANDOFF_DIR)/lib/flores_udp_slow.lib \
	  $(TIMING_MODEL_CHECK)/optimistic/flores_udp_slow.lib
	status=0; \
	python3 scripts/compare_timing_model.py --handoff $(HANDOFF_DIR) --model $(TIMING_MODEL_CHECK)/optimistic \
	  --work $(TIMING_MODEL_CHECK) --corners slow --reuse-flat > $(TIMING_MODEL_CHECK)/optimistic.log 2>&1 || status=$$?; \
	[ $$status -eq 1 ] && grep -q '^fail slow: scan_in\[13\] hold_rising clk: .* 1\.0 ps optimistic$$' $(TIMING_MODEL_CHECK)/optimistic.log \
	  && grep -q '^fail slow: clk max_clock_tree_path positive_unate fall: .* is more than 1%$$' $(TIMING_MODEL_CHECK)/optimistic.log

.PHONY: handoff check-timing-model check-timing-model-cases
