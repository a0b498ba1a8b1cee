export DESIGN = wcb
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64
export SDC_FILE = constraints/func.sdc

# The FF libraries have no A to Y arc for these RVT cells, so an instance would go untimed for hold at FF.
export UNTIMED_CELLS = XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# synthesis
export SYNTH_VT = R L SL
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL* DLL* $(UNTIMED_CELLS)

# layout: scan flops may be resized once they are in
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* $(UNTIMED_CELLS)

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT = 2.5
export CORE_MARGIN = 2.16
export MACRO_HALO = 2
export BANK_WEST_OFFSET = 40
export BANK_CHANNEL = 30
# 20 um in place of 30 moves the north-east SRAM row east, so that the band below it narrows away from the pin edge
# of bank 2's high SRAM: trial t10 overflowed in 9 global-route cells against 100, with 5,000 fewer cells.
export PACKER_CHANNEL = 20
export PACKER_EAST_GAP = 18
export REGFILE_CHANNEL = 18
export REMAP_CHANNEL = 18
export MOUTH_DEPTH = 8
export CHANNEL_DENSITY = 10
export TAP_DISTANCE = 25
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# scan
export SCAN_CHAINS_CORE = 16
export SCAN_CHAINS_FABRIC = 1

# placement
export PLACE_DENSITY = 0.45
export PLACE_SEED = 1
# The specification's size budget corrects the plan's size to this count of placed cells.
export PLANNED_CELLS = 125000

# global route
# M6 and M7 hold no cell or SRAM pins, so they keep a smaller share of their tracks back for pin access. The
# horizontal M2 and M4 keep 20%: with 25% the router left 296 tracks of overflow, and detailed routing of that
# route ended clean.
export ROUTING_ADJUSTMENT = M2:0.20 M3:0.25 M4:0.20 M5:0.25 M6:0.10 M7:0.10
export ROUTING_ROUNDS = 200
