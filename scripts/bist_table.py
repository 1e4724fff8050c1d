#!/usr/bin/env python3
"""Memory BIST procedure and status bits of hix_top, read from the RTL and the bench's BIST run.

Follows each macro's read data to its controller's fail bit, the fail and done buses through the
AHB side to the register words, and the register addresses from the package. Anything that it
cannot follow stops it.
"""
import argparse
import os
import re
import sys

REGISTERS = ("STATUS", "BIST_DONE", "BIST_FAIL_TOP", "BIST_FAIL_BANK")


def fail(text):
    sys.exit(f"bist_table: {text}")


def source(rtl, name):
    path = os.path.join(rtl, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return re.sub(r"//[^\n]*", "", open(path).read())


def package(text):
    values = {}
    for name, value in re.findall(r"(?:local)?param(?:eter)?\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, value in re.findall(r"parameter\s+logic\s*\[11:0\]\s*(REG_\w+)\s*=\s*12'h([0-9A-Fa-f]+)\s*;", text):
        values[name] = int(value, 16)
    return values


def evaluate(expression, values):
    text = re.sub(r"[A-Za-z_]\w*", lambda word: str(values[word.group()]) if word.group() in values else "?",
                  expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", text):
        fail(f"cannot evaluate '{expression}'")
    return eval(text)


def widths(text, values):
    """Declared widths of a module's ports and signals."""
    found = {}
    for bounds, name in re.findall(r"\b(?:input|output)?\s*logic\s*(\[[^\]]+\])?\s*(\w+)\s*[,;)]", text):
        if bounds:
            high, low = bounds[1:-1].split(":")
            found[name] = evaluate(high, values) - evaluate(low, values) + 1
        else:
            found[name] = 1
    return found


def instances(text):
    """Instances of a module body: name -> (module, parameters, {port: expression})."""
    found = {}
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((.*?)\))?\s+(u_\w+)\s*\((.*?)\);", re.S)
    for module, parameters, name, body in pattern.findall(text):
        ports = {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        settings = {key: value.strip() for key, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", parameters or "")}
        found[name] = (module, settings, ports)
    return found


def slice_index(expression, bus):
    """Index of a part select 'bus[i*w +: w]' or 'bus[w*i +: w]'."""
    match = re.fullmatch(rf"{bus}\[\s*(\d+)\s*\*\s*(\d+)\s*\+:\s*(\d+)\s*\]", expression)
    if not match:
        return None
    first, second, width = (int(value) for value in match.groups())
    return second if first == width else first


def controller_fail_bits(mbist):
    """Controller fail bit of single-port macro m and two-port macro m, as functions of NUM_SP."""
    needed = (r"mismatch\s*=\s*\|\(sp_rdata\[128\*m \+: 128\]", r"assign\s+fail\[m\]\s*=\s*failed",
              r"mismatch\s*=\s*\|\(tp_rdata\[64\*m \+: 64\]", r"assign\s+fail\[NUM_SP\+m\]\s*=\s*failed")
    for pattern in needed:
        if not re.search(pattern, mbist):
            fail(f"hix_mbist.sv no longer has '{pattern}'")
    return (lambda sp, m: m), (lambda sp, m: sp + m)


def macros_of(level_text, mbist_instance, wrappers):
    """(instance, wrapper, single or two port, index on the controller's read bus) for each macro."""
    _, _, ports = mbist_instance
    buses = {"sp": ports.get("sp_rdata"), "tp": ports.get("tp_rdata")}
    found = []
    for name, (module, _, connections) in sorted(instances(level_text).items()):
        if module not in wrappers:
            continue
        read = connections.get("rdata")
        for kind, bus in buses.items():
            if bus and re.fullmatch(r"\w+", bus):
                index = slice_index(read or "", bus)
                if index is not None:
                    found.append((name, module, kind, index))
                    break
        else:
            fail(f"the read data of {name} ({read}) reaches no BIST controller")
    return found


def register_fields(regs, values, declared):
    """Register name -> list of (bit, signal, signal bit), from the read mux of hix_regs."""
    fields = {}
    for name in REGISTERS:
        match = re.search(rf"INDEX_{name}\s*:\s*register_word\s*=\s*(.*?);", regs, re.S)
        if not match:
            fail(f"no read of {name} in hix_regs.sv")
        expression = match.group(1).strip()
        items = [item.strip() for item in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
        bit = 32
        rows = []
        for item in items:
            constant = re.fullmatch(r"(\d+)'d0", item)
            if constant:
                bit -= int(constant.group(1))
                continue
            operands = re.findall(r"\w+", item)
            if any(operand not in declared for operand in operands):
                fail(f"{name}: '{item}' is not a declared signal")
            width = declared[operands[0]] if len(operands) == 1 else 1
            if len(operands) > 1 and any(declared[operand] != 1 for operand in operands):
                fail(f"{name}: '{item}' is wider than one bit")
            for offset in range(width - 1, -1, -1):
                bit -= 1
                rows.append((bit, item, offset if width > 1 else None))
        if bit != 0:
            fail(f"{name} adds up to {32 - bit} bits, not 32")
        fields[name] = rows
    return fields


def passes_through(text, instance, names):
    """The instance connects each of the names to a signal of the same name."""
    found = instances(text).get(instance)
    if not found:
        fail(f"no instance {instance}")
    for name in names:
        if found[2].get(name) != name:
            fail(f"{instance} connects {name} to {found[2].get(name)}")


def bench_cycles(path):
    if not os.path.isfile(path):
        fail(f"missing the bench log {path}")
    text = open(path).read()
    figure = re.search(r"^FIGURE bist_cycles (\d+)$", text, re.M)
    if not figure or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} has no passing bist run with its cycle count")
    return int(figure.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench-log", required=True, help="log of the bench's bist run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = source(arguments.rtl, "hix_top.sv")
    values = package(source(arguments.rtl, "hix_pkg.sv"))
    values.update(package(top))
    bank = source(arguments.rtl, "hix_bank.sv")
    regs = source(arguments.rtl, "hix_regs.sv")
    ahb = source(arguments.rtl, "hix_ahb.sv")
    mbist = source(arguments.rtl, "hix_mbist.sv")
    wrappers = {}
    for wrapper in ("hix_sram_256x128", "hix_rf_64x64"):
        macro = re.search(r"\b(fake\w+)\s+u_macro\b", source(arguments.rtl, f"{wrapper}.sv"))
        if not macro:
            fail(f"{wrapper}.sv instantiates no macro as u_macro")
        wrappers[wrapper] = macro.group(1)
    for name in ("BANKS", "KBUF_MACROS", "CTX_MACROS") + tuple(f"REG_{register}" for register in REGISTERS):
        if name not in values:
            fail(f"neither hix_pkg.sv nor hix_top.sv defines {name}")

    # register words, and the buses that reach them from the top through the AHB side
    fields = register_fields(regs, values, widths(regs, values))
    buses = ["top_bist_done", "top_bist_fail", "bank_bist_done", "bank_bist_fail"]
    passes_through(ahb, "u_regs", buses)
    passes_through(top, "u_ahb", buses)

    # controllers and their macros
    single, double = controller_fail_bits(mbist)
    top_instances = instances(top)
    bank_instances = instances(bank)
    top_bist = top_instances.get("u_mbist")
    bank_bist = bank_instances.get("u_mbist")
    if not top_bist or not bank_bist:
        fail("no u_mbist in hix_top.sv or hix_bank.sv")
    if top_bist[2].get("fail") != "top_bist_fail" or top_bist[2].get("done") != "top_bist_done":
        fail("the top controller does not drive top_bist_fail and top_bist_done")
    if bank_bist[2].get("fail") != "bist_fail" or bank_bist[2].get("done") != "bist_done":
        fail("the bank controller does not drive the bank's bist_fail and bist_done")
    top_single = evaluate(top_bist[1].get("NUM_SP", "?"), values)
    bank_single = evaluate(bank_bist[1].get("NUM_SP", "?"), values)

    rows = []
    for name, wrapper, kind, index in macros_of(top, top_bist, wrappers):
        bit = single(top_single, index) if kind == "sp" else double(top_single, index)
        rows.append((name, f"{name}.u_macro", wrappers[wrapper], "top", "top_bist_fail", bit))
    bank_macros = macros_of(bank, bank_bist, wrappers)
    for partition, (module, _, ports) in sorted(top_instances.items()):
        if module != "hix_bank":
            continue
        base = slice_index(ports.get("bist_fail", ""), "bank_bist_fail")
        if base is None:
            fail(f"{partition} drives {ports.get('bist_fail')}, not a slice of bank_bist_fail")
        done = re.fullmatch(r"bank_bist_done\[(\d+)\]", ports.get("bist_done", ""))
        if not done or int(done.group(1)) != base:
            fail(f"{partition} drives bist_done onto {ports.get('bist_done')}")
        for name, wrapper, kind, index in bank_macros:
            if kind != "sp":
                fail(f"{name} of hix_bank is a two-port macro")
            rows.append((f"{partition}.{name}", f"{partition}/{name}.u_macro", wrappers[wrapper], partition,
                         "bank_bist_fail", base * 8 + single(bank_single, index)))

    # register and bit of each macro
    where = {}
    for register, bits in fields.items():
        for bit, signal, offset in bits:
            where[(signal, offset)] = (register, bit)
    table = []
    for name, layout, macro, controller, bus, bit in rows:
        if (bus, bit) not in where:
            fail(f"{bus}[{bit}] of {name} is in no register")
        register, register_bit = where[(bus, bit)]
        table.append((values[f"REG_{register}"], register_bit, name, layout, macro, controller, register))
    table.sort()
    if len(table) != len({(entry[0], entry[1]) for entry in table}):
        fail("two macros share a status bit")
    cycles = bench_cycles(arguments.bench_log)

    with open(arguments.out, "w") as out:
        out.write("# Memory BIST of hix_top, from the RTL and the bench's bist run, written by scripts/bist_table.py\n")
        out.write(f"# {len(table)} macros, {len({entry[5] for entry in table})} controllers "
                  "(one in each partition and one at the top)\n")
        out.write("#\n# Procedure\n")
        for line in (
            "1. Run clk and hclk, hold scan_en low, and hold rst_n low with bist_mode high.",
            "   rst_n must stay low for at least 16 clk cycles (17 in the 1.25 GHz grade), and bist_mode may",
            "   change only while it is low.",
            "2. Release rst_n. Every controller starts at once and tests all of its macros in parallel",
            "   with March C- on solid all-zero and all-one words.",
            f"3. bist_done rises {cycles} clk cycles after the release of rst_n, as the bench's bist run",
            f"   measured ({os.path.basename(arguments.bench_log)}). bist_fail is high with it if any macro failed.",
            "4. With hresetn high, read the registers below over AHB while bist_mode stays high.",
            "5. To leave BIST, hold rst_n low, set bist_mode low and release rst_n. That clears the results,",
            "   and the partitions then clear their tables (256 cycles) before key_ready rises.",
        ):
            out.write(f"#   {line}\n")
        controllers = len({entry[5] for entry in table})
        summary = {"bist_done": f"all {controllers} controllers done", "bist_fail": "a macro failed",
                   "bist_mode": "the bist_mode pin", "top_bist_done": "the top controller done"}
        out.write("#\n# Summary bits\n# register address bit meaning\n")
        for register in ("STATUS", "BIST_DONE"):
            for bit, signal, offset in fields[register]:
                if signal == "bank_bist_done":
                    meaning = f"the u_bank{offset} controller done"
                elif signal in summary:
                    meaning = summary[signal]
                else:
                    continue
                out.write(f"{register} 0x{values[f'REG_{register}']:03X} {bit} {meaning}\n")
        out.write("#\n# Fail bit of each macro, set when a read of it mismatched\n")
        out.write("# register address bit macro layout_instance macro_cell controller\n")
        for address, bit, name, layout, macro, controller, register in table:
            out.write(f"{register} 0x{address:03X} {bit} {name} {layout} {macro} {controller}\n")
    print(f"bist_table: {len(table)} macros written to {arguments.out}")


if __name__ == "__main__":
    main()
