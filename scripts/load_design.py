# Opens a netlist or database with the ASAP7 libraries for the physical checks
import os
import re
import tempfile
import traceback

import openroad
from openroad import Design, Tech

THREADS = 2
# The precoder, and each lane as u_lane<N> or as u_lane in generate block g_lane[<N>]
UNIT = re.compile(r"(?:^|[./])(u_precoder|u_lane[0-9]+|g_lane\[[0-9]+\][./]u_lane)[./]")
FLAVOURS = ("L", "R", "SL", "SRAM")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
LIBERTY_GROUPS = (
    ("AO", "211120.lib.gz"),
    ("INVBUF", "220122.lib.gz"),
    ("OA", "211120.lib.gz"),
    ("SIMPLE", "211120.lib.gz"),
    ("SEQ", "220123.lib"),
)


class CheckError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        path = os.environ["PLATFORM_DIR"]
    elif os.environ.get("FLOW_HOME"):
        path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    else:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")
    if not os.path.isdir(path):
        raise CheckError(f"platform folder {path} not found")
    return path


def tcl(design, script):
    # evalTclString returns an error message as an ordinary result, so every
    # command runs under catch and a Tcl error becomes an exception here.
    status = design.evalTclString(
        "set ::check_status [catch {%s} ::check_result]" % script)
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise CheckError(result.strip() or "Tcl error in: " + script[:80])
    return result


def plain_name(name):
    return name.replace("\\", "")


def unit_of(name):
    """The precoder or lane instance that an instance name sits under, or None."""
    match = UNIT.search(plain_name(name))
    return match.group(1) if match else None


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path!r} not found")
    return path


def liberty_files(platform, flavours, corner):
    files = []
    for flavour in sorted(flavours):
        for group, stamp in LIBERTY_GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{stamp}"
            files.append(require_file(os.path.join(platform, "lib", "NLDM", name),
                                      "Liberty file"))
    return files


def open_design(path, corners=("SS",), top="fhtx", liberty=None, need_timing=True):
    """Reads an .odb, or a .v linked against the kit LEFs, and its Liberty.

    The standard-cell Liberty follows the Vt flavours that the design uses.
    Each macro takes <master>.lib from the kit's NLDM folder, which holds a
    typical view only, so macro timing is the same at every corner. With
    more than one corner, each gets its own STA corner of the same name.
    """
    openroad.set_thread_count(THREADS)
    require_file(path, "design")
    platform = platform_dir()
    # Keep the Tech alive with the Design, which crashes once it is collected.
    tech = Tech()
    design = Design(tech)
    design.tech = tech
    tcl(design, "suppress_message STA 1212")
    tcl(design, "suppress_message ODB 394")
    # The kit's SS and FF views differ in a few XOR and half-adder arcs.
    tcl(design, "suppress_message STA 1111")
    if not need_timing:
        tcl(design, "suppress_message ORD 2011")

    if path.endswith(".odb"):
        tcl(design, f"read_db {{{path}}}")
        if design.getBlock() is None:
            raise CheckError(f"{path} holds no block")
        masters = {inst.getMaster().getName() for inst in design.getBlock().getInsts()}
    elif path.endswith(".v"):
        with open(path, errors="replace") as netlist:
            text = netlist.read()
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s", text, re.M))
        lef = os.path.join(platform, "lef")
        tcl(design, f"read_lef {{{require_file(os.path.join(lef, 'asap7_tech_1x_201209.lef'), 'LEF')}}}")
        for flavour in FLAVOURS:
            tcl(design, f"read_lef {{{lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef}}")
        for macro in sorted(m for m in masters if m.startswith("fakeram")):
            tcl(design, f"read_lef {{{require_file(os.path.join(lef, macro + '.lef'), 'macro LEF')}}}")
    else:
        raise CheckError(f"{path}: expected a .odb or a .v netlist")

    if need_timing:
        if liberty and len(corners) > 1:
            raise CheckError("Liberty files can be given for one corner only")
        if len(corners) > 1:
            tcl(design, "define_corners " + " ".join(corners))
        flavours = {m.group(1) for m in map(FLAVOUR_SUFFIX.search, masters) if m}
        macros = sorted(m for m in masters if m.startswith("fakeram"))
        for corner in corners:
            if liberty:
                files = [require_file(f, "Liberty file") for f in liberty]
            else:
                files = liberty_files(platform, flavours, corner)
                files += [require_file(os.path.join(platform, "lib", "NLDM", macro + ".lib"),
                                       "macro Liberty") for macro in macros]
            option = f"-corner {corner} " if len(corners) > 1 else ""
            for file in files:
                tcl(design, f"read_liberty {option}{{{file}}}")

    if not path.endswith(".odb"):
        tcl(design, f"read_verilog {{{path}}}")
        tcl(design, f"link_design {top}")
        if design.getBlock() is None:
            raise CheckError(f"{path}: link_design {top} made no block")

    if need_timing:
        missing = unlinked_masters(design)
        if missing:
            raise CheckError("no Liberty cell for " + ", ".join(sorted(missing)[:10]))
    return design


def unlinked_masters(design):
    """Masters with signal pins that STA would treat as black boxes."""
    used = {}
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        used[master.getName()] = master
    missing = set()
    for name, master in used.items():
        signal_pins = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        if not signal_pins:
            continue
        if tcl(design, f"llength [get_lib_cells -quiet {{*/{name}}}]").strip() == "0":
            missing.add(name)
    return missing


def clock_tree_built(design, clock_port):
    """True once the clock port drives only buffers or inverters."""
    bterm = design.getBlock().findBTerm(clock_port)
    if bterm is None or bterm.getNet() is None:
        raise CheckError(f"clock port {clock_port} not found")
    sinks = [iterm.getInst().getMaster() for iterm in bterm.getNet().getITerms()]
    return bool(sinks) and all(design.isBuffer(m) or design.isInverter(m) for m in sinks)


def load_parasitics(design, path, spef=None, rc=None):
    """Reads a SPEF, or extracts a routed database, or estimates a placed one."""
    block = design.getBlock()
    if spef:
        tcl(design, f"read_spef {{{require_file(spef, 'SPEF')}}}")
        return f"SPEF {spef}"
    if path.endswith(".v"):
        return "none (netlist)"
    if any(net.getWire() is not None for net in block.getNets()):
        # OpenRCX writes its result to the database only, so it goes to STA
        # through a SPEF in a temporary folder.
        rules = require_file(os.path.join(platform_dir(), "rcx_patterns.rules"), "RCX rules")
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {{{rules}}}")
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "extracted.spef")
            tcl(design, f"write_spef {{{spef}}}")
            tcl(design, f"read_spef {{{spef}}}")
        return "extracted from the routing (OpenRCX)"
    # A floorplan has its macros placed and its cells not, and estimates
    # from cells piled at the origin would be worse than none.
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK"]
    if not all(inst.isPlaced() for inst in cells):
        return "none (cells not placed)"
    rc = rc or os.path.join(platform_dir(), "setRC.tcl")
    tcl(design, f"source {{{require_file(rc, 'RC settings')}}}")
    tcl(design, "estimate_parasitics -placement")
    return f"estimated from placement ({rc})"


def run(main):
    """Runs a check so that an error or a crash ends in a FAIL line.

    A check that could not run exits with 2, a measured miss with 1, so that
    CI can accept a miss listed in signoff/pending but never an error."""
    try:
        main()
    except CheckError as error:
        print(f"FAIL: the check could not run: {error}")
        raise SystemExit(2)
    except Exception:
        traceback.print_exc()
        print("FAIL: the check crashed")
        raise SystemExit(2)


def finish(failures, summary):
    """Prints the last line and leaves with the exit code of the check."""
    if failures:
        print(f"FAIL: {summary}")
        raise SystemExit(1)
    print(f"PASS: {summary}")
    raise SystemExit(0)
