design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

RTL_udp_copy := $(call design_files,udp_copy)
ifeq ($(strip $(RTL_udp_copy)),)
RTL_udp_copy := $(wildcard rtl/common/*.sv rtl/copy/*.sv)
endif

# udp_copy is read whole at the top and kept as a black box there
RTL_flores_udp := $(call design_files,flores_udp)
ifeq ($(strip $(RTL_flores_udp)),)
RTL_flores_udp := $(wildcard rtl/common/*.sv rtl/copy/*.sv rtl/top/*.sv)
endif

# the flow SDC with the files that it sources
SDC_udp_copy := $(addprefix constraints/udp_copy/,flow.sdc clocks_and_ports.sdc core_ports.sdc) /opt/signoff/sdc.tcl
SDC_flores_udp := $(addprefix constraints/flores_udp/,flow.sdc clocks_and_ports.sdc core_ports.sdc test_access.sdc) /opt/signoff/sdc.tcl

FLOW_COMMON_udp_copy := flow/lib/setup.tcl flow/udp_copy/settings.tcl
FLOW_COMMON_flores_udp := flow/lib/setup.tcl flow/flores_udp/settings.tcl

PDN_flores_udp := flow/flores_udp/bumps.tcl

# the partition's views, and its netlist, whose cells count in the top outline
VIEWS_udp_copy :=
VIEWS_flores_udp := build/udp_copy/views/udp_copy.lef build/udp_copy/views/udp_copy_slow.lib build/udp_copy/views/udp_copy_slow.latency build/udp_copy/synth.v

# the partition's layout, merged into the top's GDS
GDS_udp_copy :=
GDS_flores_udp := build/udp_copy/final.gds
