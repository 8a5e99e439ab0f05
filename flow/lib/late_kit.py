#!/usr/bin/env python3
# ============================================================================
# late_kit.py : derive the kit's late release from the installed one
# ============================================================================
import argparse
import filecmp
import os
import re
import shutil
import sys
import tempfile

SCALE = 1.1
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCALED_LAYERS = ROUTING_LAYERS[:5]
RELEASE_BANS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
                "sg13g2_inv_1", "sg13g2_buf_1"]
STDCELL_LIBS = ["sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_typ_1p20V_25C.lib",
                "sg13g2_stdcell_fast_1p32V_m40C.lib"]
RULES = "IHP_rcx_patterns.rules"
RULES_ALIAS = "rcx_patterns.rules"

# Sign-off extracts with the PDK's own copy of the rules, so that copy must
# match the platform's for the derived rules to stand in for it.
SIGNOFF_RULES = "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"


class Refused(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def routing_layers(lef_path):
    layers = []
    layer = None
    for line in read(lef_path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    if layers != ROUTING_LAYERS:
        raise Refused(f"{lef_path} gives the routing layers as {' '.join(layers)}, "
                      f"not {' '.join(ROUTING_LAYERS)}")
    return layers


# ----------------------------------------------------------------------------
# Layer RC of the flow
# ----------------------------------------------------------------------------
CAPACITANCE = re.compile(r"(-capacitance\s+)(\S+)")


def scale_number(text):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"capacitance {text} is not a number")
    return "%.5E" % (value * SCALE)


def derive_rc(path):
    lines = read(path).splitlines(keepends=True)
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            name = words[words.index("-layer") + 1]
            if name not in SCALED_LAYERS:
                continue
        elif words[0] == "set_wire_rc" and ("-signal" in words or "-clock" in words):
            name = "signal" if "-signal" in words else "clock"
        else:
            continue
        if name in found:
            raise Refused(f"{path} sets {name} twice")
        match = CAPACITANCE.search(line)
        if not match:
            raise Refused(f"{path} gives {name} no capacitance")
        scaled = scale_number(match.group(2))
        lines[index] = line[:match.start(2)] + scaled + line[match.end(2):]
        found[name] = (match.group(2), scaled)

    missing = [name for name in SCALED_LAYERS + ["signal", "clock"] if name not in found]
    if missing:
        raise Refused(f"{path} has no capacitance for {', '.join(missing)}")
    return "".join(lines), found


# ----------------------------------------------------------------------------
# OpenRCX rules
# ----------------------------------------------------------------------------
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
TABLE = re.compile(r"^Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)\s*$")
DIST = re.compile(r"^DIST count (\d+) width \S+\s*$")
FRAME = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*"
                   r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*)?\s*$")
CAPACITANCE_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
REQUIRED_TABLES = ("OVER", "UNDER", "DIAGUNDER")
FIGURE_TABLES = ("Metal 2 OVER 1", "Metal 5 OVER 1")


def parse_row(line, where):
    words = line.split()
    try:
        numbers = [float(word) for word in words]
    except ValueError:
        numbers = []
    if len(numbers) != 4:
        raise Refused(f"{where}: row '{line.strip()}' is not four numbers")
    return numbers


def derive_rules(path, layer_count):
    text = read(path)
    count_line = re.search(r"^LayerCount (\d+)\s*$", text, re.M)
    if not count_line or int(count_line.group(1)) != layer_count:
        raise Refused(f"{path} does not give LayerCount {layer_count}")

    lines = text.splitlines(keepends=True)
    rows_by_table = {}
    figures = {}
    section = None
    table = None
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{os.path.basename(path)} line {index + 1}"
        section_match = SECTION.match(line)
        table_match = TABLE.match(line)
        dist_match = DIST.match(line)
        if section_match:
            section = (int(section_match.group(1)), section_match.group(2))
            table = None
        elif table_match:
            kind = table_match.group(2) or "OVERUNDER"
            metal = int(table_match.group(1))
            if section != (metal, kind):
                raise Refused(f"{where}: '{line.strip()}' stands outside its Metal {metal} {kind} section")
            table = line.strip()
        elif dist_match:
            if table is None:
                raise Refused(f"{where}: DIST table without a table header")
            metal, kind = section
            if not 1 <= metal <= layer_count:
                raise Refused(f"{where}: Metal {metal} is not a routing level")
            count = int(dist_match.group(1))
            scaled = kind in CAPACITANCE_TABLES and ROUTING_LAYERS[metal - 1] in SCALED_LAYERS
            for row in range(index + 1, index + 1 + count):
                if row >= len(lines) or lines[row].strip() == "END DIST":
                    raise Refused(f"{where}: {table} gives DIST count {count} "
                                  f"but has {row - index - 1} rows")
                numbers = parse_row(lines[row], f"{os.path.basename(path)} line {row + 1}")
                if scaled:
                    lines[row] = scale_row(lines[row], numbers)
                if table in FIGURE_TABLES and numbers[1] == 0 and table not in figures:
                    figures[table] = (numbers[0], numbers[2], numbers[2] * SCALE if scaled else numbers[2])
            end = index + 1 + count
            if end >= len(lines) or lines[end].strip() != "END DIST":
                extra = lines[end].strip() if end < len(lines) else "the end of the file"
                raise Refused(f"{where}: {table} gives DIST count {count} but row {count + 1} is '{extra}'")
            rows_by_table.setdefault((metal, kind), 0)
            rows_by_table[(metal, kind)] += count
            index = end
        elif line.strip() == "END DIST":
            raise Refused(f"{where}: END DIST without a DIST table")
        elif FRAME.match(line):
            if line.startswith(("DensityModel", "END DensityModel")):
                section = None
                table = None
        else:
            raise Refused(f"{where}: '{line.strip()}' is not a rules line")
        index += 1

    missing = [f"Metal {metal} {kind}" for metal in range(1, len(SCALED_LAYERS) + 1)
               for kind in REQUIRED_TABLES if not rows_by_table.get((metal, kind))]
    if missing:
        raise Refused(f"{path} has no capacitance table for {', '.join(missing)}")
    for table in FIGURE_TABLES:
        if table not in figures:
            raise Refused(f"{path} has no fringe-only row in {table}")
    return "".join(lines), figures


def scale_row(line, numbers):
    # Distance and resistance keep their text, coupling and fringe are rewritten.
    spans = [match.span() for match in re.finditer(r"\S+", line)]
    pieces = []
    last = 0
    for column, (start, end) in enumerate(spans):
        pieces.append(line[last:start])
        pieces.append("%.6g" % (numbers[column] * SCALE) if column in (1, 2) else line[start:end])
        last = end
    pieces.append(line[last:])
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*$')


def query_banned(path):
    cells = [match.group(2) for match in map(CELL.match, read(path).splitlines()) if match]
    banned = [cell for cell in cells if "dlygate" in cell or cell in ("sg13g2_inv_1", "sg13g2_buf_1")]
    print(f"late_kit.py: query of {os.path.basename(path)} finds {' '.join(banned)}")
    absent = [cell for cell in RELEASE_BANS if cell not in banned]
    if absent:
        raise Refused(f"{path} has no cell {', '.join(absent)}")
    extra = [cell for cell in banned if cell not in RELEASE_BANS]
    if extra:
        raise Refused(f"{path} also has {', '.join(extra)}, which the release does not name")
    return sorted(banned)


def add_dont_use(path, banned):
    lines = read(path).splitlines(keepends=True)
    marked = []
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        match = CELL.match(line)
        if match and match.group(2) in banned:
            cell = match.group(2)
            if cell in marked:
                raise Refused(f"{path} has cell {cell} twice")
            marked.append(cell)
            attributes = []
            for following in lines[index + 1:]:
                if "{" in following or "}" in following:
                    break
                attributes.append(following)
            present = [text.strip() for text in attributes if text.split(":")[0].strip() == "dont_use"]
            if present and present != ["dont_use : true;"]:
                raise Refused(f"{path} gives {cell} '{present[0]}'")
            if not present:
                indent = re.match(r"\s*", lines[index + 1]).group(0) if index + 1 < len(lines) else ""
                output.append(f"{indent}dont_use : true;\n")
        index += 1
    absent = [cell for cell in banned if cell not in marked]
    if absent:
        raise Refused(f"{path} has no cell {', '.join(absent)}")
    return "".join(output)


# ----------------------------------------------------------------------------
# Derived flow home
# ----------------------------------------------------------------------------
def link_entries(source, target, keep_out):
    os.makedirs(target, exist_ok=True)
    for entry in sorted(os.listdir(source)):
        if entry not in keep_out:
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(target, entry))


def derive(flow_home, platform, stage):
    layers = routing_layers(os.path.join(platform, "lef", "sg13g2_tech.lef"))

    rc_text, rc_figures = derive_rc(os.path.join(platform, "setRC.tcl"))

    rules = os.path.join(platform, RULES)
    alias = os.path.join(platform, RULES_ALIAS)
    if not os.path.isfile(rules) or not os.path.isfile(alias):
        raise Refused(f"{rules} or {alias} is missing")
    if not filecmp.cmp(rules, alias, shallow=False):
        raise Refused(f"{alias} and {rules} differ, so the rules to derive from are unclear")
    rules_text, rules_figures = derive_rules(rules, len(layers))
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Refused("PDK_ROOT is not set")
    signoff_rules = os.path.join(pdk_root, SIGNOFF_RULES)
    if not os.path.isfile(signoff_rules):
        raise Refused(f"{signoff_rules} is missing")
    if not filecmp.cmp(rules, signoff_rules, shallow=False):
        raise Refused(f"{rules} differs from {signoff_rules}, which sign-off extracts with")

    library = os.path.join(platform, "lib")
    banned = query_banned(os.path.join(library, STDCELL_LIBS[0]))
    liberty = {name: add_dont_use(os.path.join(library, name), banned) for name in STDCELL_LIBS}

    # Flow home and platform
    flow = os.path.join(stage, "flow")
    link_entries(flow_home, flow, {"platforms"})
    derived = os.path.join(flow, "platforms", "ihp-sg13g2")
    link_entries(platform, derived, {"setRC.tcl", RULES, RULES_ALIAS, "lib"})
    write(os.path.join(derived, "setRC.tcl"), rc_text)
    write(os.path.join(derived, RULES), rules_text)
    write(os.path.join(derived, RULES_ALIAS), rules_text)
    link_entries(library, os.path.join(derived, "lib"), set(STDCELL_LIBS))
    for name, text in liberty.items():
        write(os.path.join(derived, "lib", name), text)

    write(os.path.join(stage, "banned_cells.txt"), "".join(cell + "\n" for cell in banned))

    # Figures before and after
    rows = [("Figure", "Installed", "Late", "Ratio")]
    for label, key in (("Metal2 capacitance, setRC.tcl (pF/um)", "Metal2"),
                       ("Metal5 capacitance, setRC.tcl (pF/um)", "Metal5"),
                       ("Signal wire capacitance, setRC.tcl (pF/um)", "signal")):
        before, after = rc_figures[key]
        rows.append((label, before, after, "%.4f" % (float(after) / float(before))))
    for table in FIGURE_TABLES:
        distance, before, after = rules_figures[table]
        rows.append((f"{table} fringe at {distance:g} um, rules", "%.6g" % before, "%.6g" % after,
                     "%.4f" % (after / before)))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    table_text = "".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n"
                         for row in rows)
    summary = table_text + "\nBanned cells (dont_use in the three standard-cell Liberty files):\n"
    summary += "".join(f"  {cell}\n" for cell in banned)
    write(os.path.join(stage, "summary.txt"), summary)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Derive the late release of the kit.")
    parser.add_argument("outdir")
    parser.add_argument("--platform", help="installed platform folder to derive from")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Refused("FLOW_HOME is not set")
        if not os.path.isdir(flow_home):
            raise Refused(f"FLOW_HOME {flow_home} is not a folder")
        platform = arguments.platform or os.path.join(flow_home, "platforms", "ihp-sg13g2")
        if not os.path.isdir(platform):
            raise Refused(f"platform {platform} is not a folder")

        # Build beside the target and move it into place only when complete.
        outdir = os.path.abspath(arguments.outdir)
        parent = os.path.dirname(outdir)
        os.makedirs(parent, exist_ok=True)
        stage = tempfile.mkdtemp(prefix=".late_kit.", dir=parent)
        mask = os.umask(0)
        os.umask(mask)
        os.chmod(stage, 0o777 & ~mask)
        try:
            summary = derive(os.path.abspath(flow_home), os.path.abspath(platform), stage)
            if os.path.lexists(outdir):
                old = tempfile.mkdtemp(prefix=".late_kit.old.", dir=parent)
                os.rename(outdir, os.path.join(old, "kit"))
                os.rename(stage, outdir)
                shutil.rmtree(old)
            else:
                os.rename(stage, outdir)
        finally:
            if os.path.isdir(stage):
                shutil.rmtree(stage)
    except (Refused, OSError) as error:
        print(f"late_kit.py: {error}", file=sys.stderr)
        sys.exit(1)

    print(summary, end="")
    print(f"late_kit.py: late kit in {outdir}")


if __name__ == "__main__":
    main()
