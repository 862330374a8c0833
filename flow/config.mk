# Saponite-R2C flow settings

export PLATFORM    = asap7
export DESIGN_NAME = saponite_r2c

# Synthesis
# The netlist comes from the project's own synthesis step (make synth), so
# the flow only reads it and the functional constraints. It also stands as
# the flow's sources, which the flow wants but never reads here.
export SYNTH_NETLIST_FILES = $(DESIGN_HOME)/build/synth/saponite_r2c.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(DESIGN_HOME)/constraints/saponite_r2c_func.sdc

# Cell libraries
# LVT comes first, so flops, clock buffers, ties and fillers are LVT. RVT
# and SLVT are there for sizing. The controller's leakage budget holds SLVT
# to 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Bar DFFHQx4 beside the platform's own list, because it has no scan twin.
# The platform assigns this list unconditionally, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Macros
# The SRAMs come with the platform and have a typical view only, which
# stands in at both corners. A level with other macro kinds names every
# kind in MACRO_KINDS.
export ADDITIONAL_LEFS = $(foreach kind,$(or $(MACRO_KINDS),fakeram7_64x256 fakeram_256x128),$(PLATFORM_DIR)/lef/$(kind).lef)
export ADDITIONAL_LIBS = $(foreach kind,$(or $(MACRO_KINDS),fakeram7_64x256 fakeram_256x128),$(PLATFORM_DIR)/lib/NLDM/$(kind).lib)

# Corners
# Repair works on setup at SS and on hold at FF together. The single-corner
# view (CORNER) is the slow one, as the netlist was built for it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Reports
# Skip the stage metrics, because scan_en reaches the clock tree through
# the clock gates' SE pins and report_checks from such an input can hang.
export SKIP_REPORT_METRICS = 1

# Timing repair
# Fix every failing endpoint, and overfix hold by 10 ps so that the
# macros' input pins keep their margin at sign-off.
export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 10

# Floorplan, pins, grid, taps, scan and placement hooks
include $(DESIGN_HOME)/flow/layout.mk
