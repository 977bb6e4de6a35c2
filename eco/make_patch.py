#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_patch.py: writes the abort ECO patch for release 1.1
# -----------------------------------------------------------------------------
# Net and instance names are those of release 1.0's routed database, which the
# flow rebuilds byte for byte from the 1.0 RTL in eco/rtl_1_0.
import sys

R = "_ASAP7_75t_R"

# Nets of each packer in the 1.0 netlist
PACKERS = {
    0: dict(owed_d=["_077476_", "_077477_", "_077478_", "_077479_", "_077480_", "_077481_", "_077490_", "_077491_"],
            owed_qn=[f"_0233{n}_" for n in range(84, 92)],
            count_d=["_079875_", "_079876_"], count_qn=["_025976_", "_025977_"],
            write_d="_086089_", ready_d="_094790_",
            header="_067764_", header_loads=[("_131542_", "A"), ("_141105_", "A"), ("_141949_", "A"),
                                             ("_143632_", "A2")],
            beat_in="_047157_", beat_count_qn=["_025980_", "_025981_"]),
    1: dict(owed_d=["_079243_", "_079244_", "_079277_", "_079245_", "_079246_", "_079247_", "_079268_", "_079269_"],
            owed_qn=[f"_0233{n}_" for n in range(76, 84)],
            count_d=["_088962_", "_088965_"], count_qn=["_025974_", "_025975_"],
            write_d="_079273_", ready_d="_079318_",
            header="_051172_", header_loads=[("_113849_", "A"), ("_152705_", "A1")],
            beat_in="_050543_", beat_count_qn=["_025978_", "_025979_"]),
}

FLOPS = {
    "owed6": "u_packer{k}.owed_q[6]$_SDFF_PP0_", "owed7": "u_packer{k}.owed_q[7]$_SDFF_PP0_",
    "count0": "u_packer{k}.desc_count_q[0]$_SDFF_PP0_", "count1": "u_packer{k}.desc_count_q[1]$_SDFF_PP0_",
    "write": "u_packer{k}.desc_wr_q$_SDFFE_PP0P_", "ready": "u_packer{k}.ready_q$_SDFF_PP0_",
}

ABORT_N    = "_027963_"   # u_csr.cmd_abort QN
ABORT_NEXT = "_076096_"   # u_csr.cmd_abort D
ABORT_CLK  = "clknet_leaf_168__033253_"
ABORT_SE   = "scan_enable_0_880"
NEXT_IN_CHAIN = "u_csr.cmd_start$_SDFF_PP0_"
IN_RESET   = "net6325"    # core domain in reset
BUSY_N     = "_027873_"   # u_tracker.busy_q QN
REPLY3_D   = "_076391_"   # u_csr.reply_q[3] D
ADDR2      = "_046339_"   # access_addr_q[2]
ADDR0_N    = "_024043_"
ADDR1_N    = "_024044_"
ADDR3_N    = "_024046_"
ADDR7_4_0  = "_062277_"   # access_addr_q[7:4] == 0
ADDR11_8_0 = "net18497"   # access_addr_q[11:8] == 0
DECODE_N   = "_061984_"
WRITE      = "net2036"    # access_write_q
CORE_RUN   = "net6334"    # core domain out of reset

AFTER_FLOP = "u_csr.cmd_abort_after$_SDFF_PP0_"
AFTER_N    = "eco_abort_after_n"

lines = []


# New nets take their own prefix, since a netlist reader may refuse a cell and
# a net of one name
def net_name(net):
    return "econ_" + net[4:] if net.startswith("eco_") else net


def cell(name, master, raw=False, suffix=R, **pins):
    text = " ".join(f"{pin} {net_name(net)}" for pin, net in pins.items())
    inst = name if raw else f"eco_{name}"
    lines.append(f"eco_cell {{{inst}}} {master}{suffix} {{{text}}}")


def pin(inst, name, net):
    lines.append(f"eco_pin {{{inst}}} {name} {net_name(net)}")


lines.append("# Control nets that reach several units, left out when new cells are placed")
for net in (ABORT_N, ABORT_NEXT, AFTER_N, IN_RESET, CORE_RUN, BUSY_N, "eco_p0_active", "eco_p1_active"):
    lines.append(f"eco_remote {net_name(net)}")

lines.append("\n# Abort cycle registered once more, scanned after cmd_abort on its chain")
cell("abort_after_d", "NOR2x1", A=ABORT_N, B=IN_RESET, Y="eco_abort_after_d")
cell(AFTER_FLOP, "SDFHx1", raw=True, suffix="_ASAP7_75t_L",
     CLK=ABORT_CLK, D="eco_abort_after_d", SE=ABORT_SE, SI=ABORT_N, QN=AFTER_N)
pin(NEXT_IN_CHAIN, "SI", AFTER_N)
lines.append(f"eco_chain_after {{u_csr.cmd_abort$_SDFF_PP0_}} {{{AFTER_FLOP}}}")

for k, p in PACKERS.items():
    n = f"p{k}_"
    od, qn = p["owed_d"], p["owed_qn"]
    lines.append(f"\n# Packer {k}: ready low in the abort cycle and the cycle after")
    cell(n + "abort", "INVx1", A=ABORT_N, Y=f"eco_{n}abort")
    cell(n + "after", "INVx1", A=AFTER_N, Y=f"eco_{n}after")
    cell(n + "low_zero", "AND5x1", A=qn[0], B=qn[1], C=qn[2], D=qn[3], E=qn[4], Y=f"eco_{n}low_zero")
    cell(n + "kill", "AND3x1", A=f"eco_{n}low_zero", B=qn[5], C=f"eco_{n}after", Y=f"eco_{n}kill")
    cell(n + "hold", "NOR3x1", A=ABORT_NEXT, B=f"eco_{n}abort", C=f"eco_{n}kill", Y=f"eco_{n}hold")
    cell(n + "ready", "AND2x2", A=p["ready_d"], B=f"eco_{n}hold", Y=f"eco_{n}ready")

    lines.append(f"# Packer {k}: cut of the segments not begun, in the cycle after")
    cell(n + "cut0", "NOR3x1", A=AFTER_N, B=qn[6], C=IN_RESET, Y=f"eco_{n}cut0")
    cell(n + "cut1", "NOR3x1", A=AFTER_N, B=qn[7], C=IN_RESET, Y=f"eco_{n}cut1")
    cell(n + "cut0_n", "INVx1", A=f"eco_{n}cut0", Y=f"eco_{n}cut0_n")
    cell(n + "cut1_n", "INVx1", A=f"eco_{n}cut1", Y=f"eco_{n}cut1_n")
    cell(n + "owed6", "AND2x2", A=od[6], B=f"eco_{n}cut0_n", Y=f"eco_{n}owed6")
    cell(n + "owed7", "AND2x2", A=od[7], B=f"eco_{n}cut1_n", Y=f"eco_{n}owed7")
    cell(n + "count0", "XOR2x1", A=p["count_d"][0], B=f"eco_{n}cut0", Y=f"eco_{n}count0")
    cell(n + "cut_both", "XOR2x1", A=f"eco_{n}cut1", B=f"eco_{n}cut0", Y=f"eco_{n}cut_both")
    cell(n + "count1_odd", "XOR2x1", A=p["count_d"][1], B=f"eco_{n}cut1", Y=f"eco_{n}count1_odd")
    cell(n + "count1_even", "XOR2x1", A=p["count_d"][1], B=f"eco_{n}cut_both", Y=f"eco_{n}count1_even")
    cell(n + "count0_n", "INVx1", A=p["count_d"][0], Y=f"eco_{n}count0_n")
    cell(n + "count1", "AO22x1", A1=p["count_d"][0], A2=f"eco_{n}count1_odd", B1=f"eco_{n}count0_n",
         B2=f"eco_{n}count1_even", Y=f"eco_{n}count1")
    cell(n + "write", "XOR2x1", A=p["write_d"], B=f"eco_{n}cut0", Y=f"eco_{n}write")
    for key in ("owed6", "owed7", "count0", "count1", "write", "ready"):
        pin(FLOPS[key].format(k=k), "D", f"eco_{n}{key}")

    lines.append(f"# Packer {k}: header waits for the first beat")
    cell(n + "buffered", "NAND2x1", A=p["beat_count_qn"][0], B=p["beat_count_qn"][1], Y=f"eco_{n}buffered")
    cell(n + "header", "OA21x2", A1=f"eco_{n}buffered", A2=p["beat_in"], B=p["header"], Y=f"eco_{n}header")
    for inst, name in p["header_loads"]:
        pin(inst, name, f"eco_{n}header")

    lines.append(f"# Packer {k}: activity for STATUS.draining")
    cell(n + "idle_a", "AND5x1", A=qn[0], B=qn[1], C=qn[2], D=qn[3], E=qn[4], Y=f"eco_{n}idle_a")
    cell(n + "idle_b", "AND5x1", A=qn[5], B=qn[6], C=qn[7], D=p["count_qn"][0], E=p["count_qn"][1],
         Y=f"eco_{n}idle_b")
    cell(n + "active", "NAND2x1", A=f"eco_{n}idle_a", B=f"eco_{n}idle_b", Y=f"eco_{n}active")

lines.append("\n# STATUS bit 3, draining")
cell("active", "OR2x2", A="eco_p0_active", B="eco_p1_active", Y="eco_active")
cell("draining", "AND2x2", A="eco_active", B=BUSY_N, Y="eco_draining")
cell("status_a", "AND5x1", A=ADDR2, B=ADDR0_N, C=ADDR1_N, D=ADDR3_N, E=ADDR7_4_0, Y="eco_status_a")
cell("status_read", "NOR2x1", A=DECODE_N, B=WRITE, Y="eco_status_read")
cell("status_b", "AND5x1", A="eco_status_a", B=ADDR11_8_0, C="eco_status_read", D=CORE_RUN, E="eco_draining",
     Y="eco_status_b")
cell("reply3", "OR2x2", A=REPLY3_D, B="eco_status_b", Y="eco_reply3")
pin("u_csr.reply_q[3]$_SDFFE_PP0P_", "D", "eco_reply3")

header = """# -----------------------------------------------------------------------------
# func_eco_1_1.tcl: abort ECO patch on the 1.0 routed netlist
# -----------------------------------------------------------------------------
# Generated by eco/make_patch.py; edit that script, not this file.
"""
with open(sys.argv[1], "w") as handle:
    handle.write(header + "\n".join(lines) + "\n")
