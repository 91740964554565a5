#!/usr/bin/env python3
# Pin and bank plan generator

import argparse
import collections
import json
import os
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}

# pins kept free: PLL reference pairs for the forwarded-clock fallback
# and the unused corner PLL inputs
RESERVED = {"C2", "C1", "C25", "C26", "A2", "A3", "A24", "A25"}


def load_package(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for ball, loc in iodb["packages"]["CABGA554"].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[ball] = {
            "bank": info["bank"],
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "function": info.get("function", ""),
        }
    return pins


def complement(pins, ball):
    info = pins[ball]
    partner = {"A": "B", "C": "D"}[info["pio"]]
    for other, data in pins.items():
        if (data["row"], data["col"], data["pio"]) == (info["row"], info["col"], partner):
            return other
    raise SystemExit(f"no complement for {ball}")


def cable_pins(side):
    # left cable in bank 7, right cable in bank 2, same rows on both sides
    if side == "l":
        return {"fclk": "N6", "lanes": ["F5", "J6", "H4", "M6"], "throttle": "K5"}
    return {"fclk": "N21", "lanes": ["F22", "J21", "H23", "M21"], "throttle": "K22"}


RGMII_PLAN = {
    0: {"rxc": "K4", "others": ["C4", "C3", "D4", "D3", "B1", "B3", "D2", "E1", "E3", "D1", "F2"]},
    1: {"rxc": "K23", "others": ["C23", "C24", "D23", "D24", "B26", "B24", "D25", "E26", "E24", "D26", "F25"]},
    2: {"rxc": "H2", "others": ["K2", "J1", "K3", "L3", "L2", "M1", "K1", "L1", "N1", "N3", "M3"]},
    3: {"rxc": "H3", "others": ["P4", "P5", "P6", "N4", "R4", "T5", "R6", "T4", "V4", "U5", "U6"]},
}
MANAGEMENT = {"mdc": "F1", "mdio": "E4", "phy_reset_n": "F3"}


def sram_order(prefix):
    names = [f"{prefix}_dq[{i}]" for i in range(18)]
    names += [f"{prefix}_clk", f"{prefix}_ce_n", f"{prefix}_we_n"]
    names += [f"{prefix}_bw_n[{i}]" for i in range(4)]
    names += [f"{prefix}_addr[{i}]" for i in range(19)]
    names += [f"{prefix}_dq[{i}]" for i in range(18, 36)]
    return names


def sram_balls(pins, banks):
    balls = [b for b, d in pins.items() if d["bank"] in banks and b not in RESERVED]
    balls.sort(key=lambda b: (banks.index(pins[b]["bank"]), pins[b]["row"], pins[b]["col"], pins[b]["pio"]))
    return balls


def build_plan(pins):
    plan = []

    # clock input
    plan.append(("clk25", "W2", "LVCMOS25", "25 MHz oscillator"))

    # cables
    for side, label in (("l", "left"), ("r", "right")):
        cable = cable_pins(side)
        plan.append((f"fclk_{side}", cable["fclk"], "LVDS", f"{label} cable forwarded clock"))
        for index, ball in enumerate(cable["lanes"]):
            plan.append((f"lane_{side}[{index}]", ball, "LVDS", f"{label} cable lane {index}"))
        plan.append((f"throttle_{side}", cable["throttle"], "LVDS", f"{label} cable throttle"))

    # RGMII ports
    for port, entry in RGMII_PLAN.items():
        plan.append((f"rgmii_rxc[{port}]", entry["rxc"], "LVCMOS25", f"port {port} receive clock"))
        names = [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"]
        names += [f"rgmii_txd[{4 * port + i}]" for i in range(4)]
        names += [f"rgmii_rx_ctl[{port}]"]
        names += [f"rgmii_rxd[{4 * port + i}]" for i in range(4)]
        for name, ball in zip(names, entry["others"]):
            plan.append((name, ball, "LVCMOS25", f"port {port}"))

    # PHY management
    for name, ball in MANAGEMENT.items():
        plan.append((name, ball, "LVCMOS25", "PHY management"))

    # SRAMs
    for prefix, banks in (("sram_a", [0, 1]), ("sram_b", [3, 4])):
        names = sram_order(prefix)
        balls = sram_balls(pins, banks)
        if len(balls) < len(names):
            raise SystemExit(f"{prefix}: {len(balls)} pins for {len(names)} signals")
        for name, ball in zip(names, balls):
            plan.append((name, ball, "LVCMOS33", prefix.replace("sram_", "SRAM ").upper()))
    return plan


def check_plan(pins, plan):
    errors = []
    used = collections.Counter()
    for name, ball, standard, _ in plan:
        if ball not in pins:
            errors.append(f"{name}: ball {ball} not in package")
            continue
        used[ball] += 1
        bank = pins[ball]["bank"]
        voltage = BANK_VCCIO[bank]
        if standard == "LVCMOS33" and voltage != "3.3":
            errors.append(f"{name}: LVCMOS33 on {ball} in {voltage} V bank {bank}")
        if standard in ("LVCMOS25", "LVDS") and voltage != "2.5":
            errors.append(f"{name}: {standard} on {ball} in {voltage} V bank {bank}")
        if standard == "LVDS":
            if bank not in (2, 3, 6, 7):
                errors.append(f"{name}: LVDS on {ball} outside the left and right banks")
            if pins[ball]["pio"] not in ("A", "C"):
                errors.append(f"{name}: LVDS on {ball} is not the true pin of a pair")
            used[complement(pins, ball)] += 1
        if ball in RESERVED:
            errors.append(f"{name}: {ball} is reserved")
    for ball, count in used.items():
        if count > 1:
            errors.append(f"ball {ball} used {count} times")
    if "throttle_l" in {p[0] for p in plan}:
        for name, ball, standard, _ in plan:
            if name.startswith("throttle") and pins[ball]["pio"] != "A":
                errors.append(f"{name}: true LVDS output needs an A pin, {ball} is {pins[ball]['pio']}")
    return errors, used


def write_lpf(plan, path):
    with open(path, "w") as out:
        out.write("# Generated by scripts/pinout.py from the Trellis package database. Do not edit.\n\n")
        out.write("BLOCK RESETPATHS;\nBLOCK ASYNCPATHS;\n\n")
        for name, ball, standard, _ in plan:
            out.write(f'LOCATE COMP "{name}" SITE "{ball}";\n')
            fast_output = standard == "LVCMOS33" or name.startswith("rgmii_tx")
            extra = " SLEWRATE=FAST DRIVE=8" if fast_output else ""
            out.write(f'IOBUF PORT "{name}" IO_TYPE={standard}{extra};\n')


def write_table(pins, plan, used, path):
    with open(path, "w") as out:
        out.write(".. Generated by scripts/pinout.py. Do not edit.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Port\n     - Ball\n     - Bank\n     - Standard\n     - Use\n")
        for name, ball, standard, use in plan:
            bank = pins[ball]["bank"]
            ball_text = ball
            if standard == "LVDS":
                ball_text = f"{ball} / {complement(pins, ball)}"
            out.write(f"   * - ``{name}``\n     - {ball_text}\n     - {bank}\n     - {standard}\n     - {use}\n")
        out.write("\n.. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Bank\n     - VCCIO\n     - Balls\n     - Used\n     - Free\n")
        total_used = 0
        total = 0
        for bank in sorted(BANK_VCCIO):
            balls = [b for b, d in pins.items() if d["bank"] == bank]
            count_used = sum(1 for b in balls if used.get(b))
            total_used += count_used
            total += len(balls)
            out.write(f"   * - {bank}\n     - {BANK_VCCIO[bank]} V\n     - {len(balls)}\n     - {count_used}\n     - {len(balls) - count_used}\n")
        out.write(f"   * - all\n     -\n     - {total}\n     - {total_used}\n     - {total - total_used}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", default="constraints/pins.lpf")
    parser.add_argument("--table", default="doc/pinout_table.rst.inc")
    parser.add_argument("--check", action="store_true", help="compare with the committed files only")
    args = parser.parse_args()

    if not os.path.exists(args.iodb):
        sys.exit(f"pinout: package database {args.iodb} not found")
    pins = load_package(args.iodb)
    plan = build_plan(pins)
    errors, used = check_plan(pins, plan)
    for error in errors:
        print(f"pinout: error: {error}")
    if errors:
        sys.exit(1)
    print(f"pinout: {len(plan)} ports on {sum(1 for b in used if used[b])} balls")

    if args.check:
        import tempfile
        with tempfile.TemporaryDirectory() as temp:
            lpf = os.path.join(temp, "pins.lpf")
            table = os.path.join(temp, "table.inc")
            write_lpf(plan, lpf)
            write_table(pins, plan, used, table)
            stale = [p for p, q in ((args.lpf, lpf), (args.table, table))
                     if not os.path.exists(p) or open(p).read() != open(q).read()]
        if stale:
            sys.exit(f"pinout: committed files differ from the plan: {', '.join(stale)}")
        print("pinout: committed files match the plan")
        return
    write_lpf(plan, args.lpf)
    write_table(pins, plan, used, args.table)


if __name__ == "__main__":
    main()
