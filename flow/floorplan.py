# -----------------------------------------------------------------------------
# floorplan.py : nextpnr region constraints for hythe_top
# -----------------------------------------------------------------------------
# Run by nextpnr-ecp5 through --pre-place, with ctx bound to the design.

# =============================================================================
# Device rows
# =============================================================================
# LFE5U-85F block rows in nextpnr coordinates, from its DP16KD and MULT18X18D
# BEL locations. The die spans X 0 to 125 and Y 0 to 95.
EBR_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)
RIGHT_HALF = 64
PORT_COLUMN = 72
PORT_RAM_COLUMN = 91
SRAM_COLUMN = 32
HOST_ROW = 50
COUNTER_COLUMN = 100
BANK4_COLUMNS = (100, 125)
BANK4_ROWS = (86, 95)

# =============================================================================
# Regions
# =============================================================================
# Name prefixes follow the instance names of hythe_top. A prefix that matches
# no cell stops the run, because a renamed instance would otherwise lose its
# region without notice. Logic groups take LUTs, flops and LUT RAM only, so
# I/O cells stay on their pins.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
GROUPS = [
    ("hash_banks",   {"DP16KD"}, ("engine.bank[",)),
    ("remap",        {"DP16KD"}, ("sequencer.g_port[",)),
    ("lane_band",    LOGIC,      ("engine.lane[", "engine.crossbar.")),
    ("port_ram_0",   {"DP16KD"}, ("port[0].",)),
    ("port_ram_1",   {"DP16KD"}, ("port[1].",)),
    ("ports",        LOGIC,      ("port[0].", "port[1].")),
    ("sram_control", LOGIC,      ("host.sram_ctrl.",)),
    ("trace_ram",    {"DP16KD"}, ("host.trace_fifo.",)),
    ("readout_ram",  {"DP16KD"}, ("host.readout_fifo.",)),
    ("host_parser",  LOGIC,      ("host.parser.", "host.readout_fifo.")),
    ("counters",     LOGIC,      ("counters.unit[", "counters.snapshot.", "counters.read_mux.")),
]

# The bank 4 stage of the bridge is picked by exact flip-flop name, because a
# prefix would also take the register before it, whose net names it inherits.
# The tristate register is an instantiated cell, so it keeps its own name.
BRIDGE_FAR = {"host.bridge.far_tristate_reg.flop"} | {
    f"host.bridge.data_cells[{bit}].far.pad_cell.d_TRELLIS_FF_Q" for bit in range(26, 32)}


def ram_bels(rows, first_column, last_column=125):
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD":
            continue
        location = ctx.getBelLocation(bel)
        if location.y in rows and first_column <= location.x <= last_column:
            yield bel


# two middle EBR rows, all columns
ctx.createRectangularRegion("hash_banks", 0, EBR_ROWS[1], 125, EBR_ROWS[2])

# upper and lower EBR rows, right half, next to the RGMII banks
ctx.createRectangularRegion("remap", RIGHT_HALF, EBR_ROWS[0], 125, EBR_ROWS[0])
for bel in ram_bels((EBR_ROWS[3],), RIGHT_HALF):
    ctx.addBelToRegion("remap", bel)

# DSP row 34 down to the lowest EBR row, 43,296 LUTs
ctx.createRectangularRegion("lane_band", 0, DSP_ROWS[1], 125, EBR_ROWS[3])

# Each port's receive and transmit buffers sit at the right end of the EBR
# row nearest its pins. Left free, the port 0 receive buffer was placed in the
# bottom row on one seed, and its write stage in the receive MAC was pulled
# across half the die. With port 0 in row 46 the hash banks fill the other 96
# blocks of rows 46 and 70, so no other block RAM may go there.
ctx.createRectangularRegion("port_ram_0", PORT_RAM_COLUMN, EBR_ROWS[1], 125, EBR_ROWS[1])
ctx.createRectangularRegion("port_ram_1", PORT_RAM_COLUMN, EBR_ROWS[3], 125, EBR_ROWS[3])

# Port logic stays by the right-hand banks, above EBR row 70, because the
# placer otherwise pulls it across the die towards the sequencer.
ctx.createRectangularRegion("ports", PORT_COLUMN, 0, 125, EBR_ROWS[2])

# The SRAM controller stays by banks 6 and 8 on the left edge, for the same
# reason.
ctx.createRectangularRegion("sram_control", 0, 0, SRAM_COLUMN, 95)

# The trace FIFO reads its block RAM through the output register into
# read-ahead slots whose take is decided in the SRAM controller, so its blocks
# sit in the two lower EBR rows at the left edge, beside the controller.
ctx.createRectangularRegion("trace_ram", 0, EBR_ROWS[3], SRAM_COLUMN, EBR_ROWS[3])
for bel in ram_bels((EBR_ROWS[2],), 0, SRAM_COLUMN):
    ctx.addBelToRegion("trace_ram", bel)

# The command parser and the readout FIFO stay between the bridge pins of
# bank 7 and the SRAM controller, with the FIFO block RAM in the upper EBR
# row beside them. Left free, the parser sat in the middle of the die, and
# the response handshake from the bridge through the parser to the FIFO read
# enable crossed about 45 columns twice in one clk_usb period. The bridge is
# left free, so its bank 4 cells can stay by those pads.
ctx.createRectangularRegion("host_parser", 0, 0, SRAM_COLUMN, HOST_ROW)
ctx.createRectangularRegion("readout_ram", 0, EBR_ROWS[0], SRAM_COLUMN, EBR_ROWS[0])

# The counter block holds a third of the logic. Left to itself the placer
# spreads it between the host, the ports and the sequencer and stretches their
# paths, so it is kept above the hash banks and left of the port column.
ctx.createRectangularRegion("counters", 0, 0, COUNTER_COLUMN, EBR_ROWS[1] - 1)

# The last stage of the bridge pins in bank 4 sits beside those pads, so the
# long route from the bridge logic ends on these registers and not on the
# tristate and data registers of the pads.
ctx.createRectangularRegion("bridge_far", BANK4_COLUMNS[0], BANK4_ROWS[0],
                            BANK4_COLUMNS[1], BANK4_ROWS[1])

# =============================================================================
# Cell assignment
# =============================================================================
counts = {}
for name, cell in ctx.cells:
    if name in BRIDGE_FAR and cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "bridge_far")
        counts["bridge_far"] = counts.get("bridge_far", 0) + 1
        continue
    for region, cell_types, prefixes in GROUPS:
        if cell.type in cell_types and name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] = counts.get(region, 0) + 1
            break

for region, _, _ in GROUPS:
    print(f"floorplan: {counts.get(region, 0):6d} cells in region {region}")
    if not counts.get(region):
        raise RuntimeError(f"floorplan: no cell matches region {region}")

print(f"floorplan: {counts.get('bridge_far', 0):6d} cells in region bridge_far")
if counts.get("bridge_far", 0) != len(BRIDGE_FAR):
    raise RuntimeError(f"floorplan: {len(BRIDGE_FAR)} bank 4 bridge registers expected")
