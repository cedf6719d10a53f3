# Functional ECOs on the released databases. The frozen sources stay as they are: the patches in eco/NAME apply
# to a copy in build/eco, which then serves as the ECO's project root, with its own build/ inside.
ECO := swizzle_off
ECO_ROOT := build/eco
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPY := rtl tb model macros flow constraints designs design.json

$(ECO_ROOT)/source.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPY) -type f))

$(ECO_ROOT)/source.done: $(ECO_ROOT)/source.inputs
	rm -rf $(addprefix $(ECO_ROOT)/,$(ECO_COPY))
	cp -r $(ECO_COPY) $(ECO_ROOT)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_ROOT) < $(patch);)
	touch $@

eco-source: $(ECO_ROOT)/source.done

.PHONY: eco-source

# synthesis of the patched RTL, as the frozen flow does it
ECO_BUILD := $(ECO_ROOT)/build/udp_copy
$(ECO_BUILD)/synth.inputs: FORCE
	$(call stamp,eco/$(ECO)/rtl.patch $(RTL_udp_copy) $(FLOW_COMMON_udp_copy) flow/lib/synth.tcl)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs | $(ECO_ROOT)/source.done
	mkdir -p $(ECO_BUILD)/logs
	cd $(ECO_ROOT) && LEVEL=udp_copy RTL_FILES="$(RTL_udp_copy)" $(YOSYS) -q -l build/udp_copy/logs/synth.log -c flow/lib/synth.tcl

eco-synth: $(ECO_BUILD)/synth.v
.PHONY: eco-synth

# changed registers from generic gates of both RTL versions, and their cones from the patched synthesis
# Like the flow's stages, these are redone when the content of their sources changes.
ECO_RTL := $(addprefix $(ECO_ROOT)/,$(RTL_udp_copy))
$(ECO_BUILD)/generic.inputs: FORCE
	$(call stamp,eco/$(ECO)/rtl.patch $(RTL_udp_copy) flow/eco/generic.tcl)

$(ECO_BUILD)/generic_release.v $(ECO_BUILD)/generic_patched.v &: $(ECO_BUILD)/generic.inputs | $(ECO_ROOT)/source.done
	mkdir -p $(ECO_BUILD)/logs
	RTL_FILES="$(RTL_udp_copy)" OUT=$(ECO_BUILD)/generic_release.v $(YOSYS) -q \
	  -l $(ECO_BUILD)/logs/generic_release.log -c flow/eco/generic.tcl
	RTL_FILES="$(ECO_RTL)" OUT=$(ECO_BUILD)/generic_patched.v $(YOSYS) -q \
	  -l $(ECO_BUILD)/logs/generic_patched.log -c flow/eco/generic.tcl

$(ECO_BUILD)/cones.inputs: FORCE
	$(call stamp,scripts/eco_cones.py)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/generic_release.v $(ECO_BUILD)/generic_patched.v $(ECO_BUILD)/synth.v \
    $(ECO_BUILD)/cones.inputs
	mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco_cones.py --release-generic $(ECO_BUILD)/generic_release.v \
	  --patched-generic $(ECO_BUILD)/generic_patched.v --patched-synth $(ECO_BUILD)/synth.v \
	  --out $@.new --report $(ECO_BUILD)/reports/cones.rpt
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the ECO on the released routed database: cones in, new cells placed, touched nets routed again, fill, GDS
$(ECO_BUILD)/eco.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_udp_copy) flow/eco/functional_eco.tcl flow/eco/gds.tcl)

$(ECO_BUILD)/final.odb: build/udp_copy/final.odb build/udp_copy/scan_chains.txt $(ECO_BUILD)/cones.tcl \
    $(ECO_BUILD)/eco.inputs
	start=$$SECONDS; \
	LEVEL=udp_copy ECO_BUILD=$(ECO_BUILD) START_ODB=build/udp_copy/final.odb START_CHAINS=build/udp_copy/scan_chains.txt \
	  CONES=$(ECO_BUILD)/cones.tcl $(OPENROAD_ROUTE) -log $(ECO_BUILD)/logs/functional_eco.log flow/eco/functional_eco.tcl; \
	echo "functional_eco $$((SECONDS - start)) s" >> $(ECO_BUILD)/logs/times.txt

$(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.odb
	test -s $@

eco-udp_copy: $(ECO_BUILD)/final.odb
.PHONY: eco-udp_copy

# the partition's views from the ECO's database, one session a corner as in the release
$(ECO_BUILD)/views/udp_copy.lef: $(ECO_BUILD)/final.odb | $(ECO_ROOT)/source.done
	cd $(ECO_ROOT) && \
	LEVEL=udp_copy CORNERS=slow VIEW_STAGE=final $(OPENROAD) -log build/udp_copy/logs/views_slow.log flow/lib/views.tcl && \
	LEVEL=udp_copy CORNERS=fast VIEW_STAGE=final VIEW_LEF=0 $(OPENROAD) -log build/udp_copy/logs/views_fast.log flow/lib/views.tcl && \
	LEVEL=udp_copy CORNERS=typical VIEW_STAGE=final VIEW_LEF=0 $(OPENROAD) -log build/udp_copy/logs/views_typical.log flow/lib/views.tcl

# The top's database is the release's. Its GDS is written again with the ECO's partition in it.
ECO_TOP := $(ECO_ROOT)/build/flores_udp
$(ECO_TOP)/gds.inputs: FORCE
	$(call stamp,$(FLOW_COMMON_flores_udp) flow/eco/top_gds.tcl flow/eco/gds.tcl)

$(ECO_TOP)/final.gds: build/flores_udp/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/udp_copy.lef $(ECO_TOP)/gds.inputs
	mkdir -p $(ECO_TOP)/logs
	LEVEL=flores_udp ECO_BUILD=$(ECO_TOP) START_ODB=build/flores_udp/final.odb \
	  $(OPENROAD) -log $(ECO_TOP)/logs/top_gds.log flow/eco/top_gds.tcl

# The database itself is a copy, so that sign-off compares it with its frozen start as a layout of its own.
$(ECO_TOP)/final.odb: build/flores_udp/final.odb
	mkdir -p $(ECO_TOP)
	cp $< $@
	cmp $< $@

eco: $(ECO_TOP)/final.gds $(ECO_TOP)/final.odb
.PHONY: eco

eco-views: $(ECO_BUILD)/views/udp_copy.lef
.PHONY: eco-views

# hand-off inputs of release 1.2: the top's database and netlist stay those of release 1.1
ECO_HANDOFF := HANDOFF_DIR=build/handoff_eco HANDOFF_LOGS=build/handoff_eco_logs \
  HANDOFF_ODB_udp_copy=$(ECO_BUILD)/final.odb HANDOFF_GDS_udp_copy=$(ECO_BUILD)/final.gds \
  HANDOFF_GDS_flores_udp=$(ECO_TOP)/final.gds HANDOFF_NETLIST_udp_copy=$(ECO_BUILD)/final.v \
  HANDOFF_PARASITICS_flores_udp=build/signoff/flores_udp_eco/parasitics \
  HANDOFF_PARASITICS_udp_copy=build/signoff/udp_copy_eco/parasitics HANDOFF_COPY_VIEWS=$(ECO_BUILD)/views

# the ECO's partition with its added cells marked, kept in doc/ as a generated picture
eco-picture: $(ECO_BUILD)/final.gds
	$(KLAYOUT) -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd summary=$(ECO_BUILD)/reports/eco_summary.rpt -rd image=doc/udp_copy_eco.png -r flow/eco/eco_picture.py
.PHONY: eco-picture
