#!/usr/bin/env python3
"""Writes the small DEF cases for the layout check tests: one good floorplan and one bad case per check."""
from pathlib import Path

HERE = Path(__file__).parent
UNITS = 1000
CORE = (2.16, 2.16, 2.16 + 376.92, 2.16 + 94.23)
DIE = (0.0, 0.0, CORE[2] + 2.16, CORE[3] + 2.16)
LANES = 4


def dbu(value):
    return int(round(value * UNITS))


def floorplan(bank_orient="FN", bev_side="north", lane_shift=0, channel_cells=0, slvt_cells=0):
    x0, y0, x1, y1 = CORE
    register = "DFFHQNx1_ASAP7_75t_SL" if slvt_cells else "DFFHQNx1_ASAP7_75t_L"
    components = []
    for index in range(2):
        components.append((f"u_sorter/g_buffers[{index}].u_sram/u_macro", "fakeram7_128x64", x0, y0 + 21.6 * index,
                           "FN", "FIXED"))
    bank_x0 = x0 + 70
    for bank in range(4):
        column, level = divmod(bank, 2)
        components.append((f"g_bank[{bank}].u_bank/u_macro", "fakeregfile_128x64", bank_x0 + column * 20.36,
                           y0 + 33.6 * level, bank_orient, "FIXED"))
    rob_x0 = x1 - 4 * 16.72 - 30
    rob_y0 = y1 - 84
    for index, (offset, orient) in enumerate(((0, "FN"), (31.72, "N"), (48.44, "FN"), (80.16, "N"))):
        components.append((f"u_rob/g_buffer[{index // 2}].g_slot[{index % 2}].u_sram/u_macro", "fakeram_256x128",
                           rob_x0 + offset, rob_y0, orient, "FIXED"))

    west = bank_x0 + 20.36 + 8.36 + 2
    band = (rob_x0 - 2 - west) / LANES
    for lane in range(LANES):
        x = west + band * ((lane + lane_shift) % LANES) + 2
        for bit in range(20):
            components.append((f"g_lane[{lane}].u_lane/tap[{bit}]$_DFF_P_", register, x, y0 + 30 + 0.27 * bit, "N", "PLACED"))
            components.append((f"g_lane[{lane}].u_lane/sum[{bit}]$_DFF_P_", register, x + band - 6, y0 + 30 + 0.27 * bit,
                               "N", "PLACED"))
    for index in range(40):
        if slvt_cells and index < 20:
            continue
        flavour = "SL" if index < slvt_cells else "L"
        components.append((f"u_regs/logic_{index}", f"INVx1_ASAP7_75t_{flavour}", x0 + 5 + 0.27 * index, y0 + 60, "N",
                           "PLACED"))
    for index in range(channel_cells):
        pair, rest = divmod(index, channel_cells // 2)
        row, column = divmod(rest, 13)
        components.append((f"u_writeback/sum_reg_{index}", "DFFHQNx1_ASAP7_75t_L",
                           rob_x0 + 48.44 * pair + 16.72 + 0.4 + 1.08 * column, rob_y0 + 0.27 * row, "N", "PLACED"))

    pins = []
    for bit in range(8):
        pins.append((f"mem_rdata[{bit}]", "INPUT", "M5", bank_x0 + 5 * bit, DIE[1]))
        bev_y = DIE[3] if bev_side == "north" else DIE[1]
        pins.append((f"bev_data[{bit}]", "OUTPUT", "M5", rob_x0 + 5 + 10 * bit, bev_y))
        pins.append((f"entry_tdata[{bit}]", "INPUT", "M5", x0 + 20 + 2 * bit, DIE[1]))
        pins.append((f"reg_wdata[{bit}]", "INPUT", "M4", DIE[0], y0 + 50 + 2 * bit))
    pins.append(("clk", "INPUT", "M4", DIE[0], y0 + 40))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN bgu ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;"]
    rows = int(round((y1 - y0) / 0.27))
    sites = int(round((x1 - x0) / 0.054))
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(x0)} {dbu(y0 + 0.27 * row)} {'FS' if row % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    cases = {
        "floorplan_good.def": floorplan(),
        "floorplan_bad_orientation.def": floorplan(bank_orient="E", bev_side="south"),
        "utilization_bad_channel.def": floorplan(channel_cells=2 * 13 * 300),
        "slvt_bad_share.def": floorplan(slvt_cells=40),
        "bands_bad_lanes.def": floorplan(lane_shift=1),
    }
    for name, text in cases.items():
        (HERE / name).write_text(text)


if __name__ == "__main__":
    main()
