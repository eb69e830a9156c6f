import argparse
import math
import os
import subprocess
import sys
import tempfile

# GROUP CONTENTS
# Upper row: gates and the low tie cell. Lower row: the scan flip-flop and the high tie cell, which holds
# its reset inactive.
GATE_ROW = [
    ("tie_low", "sg13g2_tielo"),
    ("nand2_a", "sg13g2_nand2_1"),
    ("nand2_b", "sg13g2_nand2_1"),
    ("nor2_a", "sg13g2_nor2_1"),
    ("nor2_b", "sg13g2_nor2_1"),
    ("inv_a", "sg13g2_inv_2"),
    ("inv_b", "sg13g2_inv_2"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("buf", "sg13g2_buf_4"),
]
FLOP_ROW = [
    ("tie_high", "sg13g2_tiehi"),
    ("flop", "sg13g2_sdfrbpq_1"),
]

PITCH = 140.0        # group grid (um), so no point of the band is over 100 um from a group
REACH = 100.0        # reference registers within this distance decide a group's domain
HALO = 20.0
# tail_coef's place follows the lanes' synthesized area, so a group keeps this far clear of every halo.
HALO_CLEARANCE = 30.0
ROOT_CLEARANCE = 60.0  # kept free round the core clock roots at the core_clk pin

DUMP_FLOORPLAN = r"""
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
set core [$block getCoreArea]
puts "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts "row [um $x] [um $y] [$row getOrient] [um [$site getWidth]] [um [$site getHeight]] [$row getSiteCount]"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts "fence [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set box [[$block findBTerm core_clk] getBBox]
puts "root [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]"
foreach {domain name pin} {
  core u_run_control.u_root_gate.u_cell GCLK
  afe u_run_control.u_afe_mux.u_cell X
  apb u_run_control.u_apb_mux.u_cell X
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} { error "no clock net at $name/$pin" }
  puts "clock $domain [[[$inst findITerm $pin] getNet] getName]"
}
"""

DUMP_REGISTERS = r"""
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    foreach {pattern domain} {*u_core_mux* core *u_afe_mux* afe *u_apb_mux* apb} {
      if {[string match $pattern [$source getName]]} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts [format "register %s %.1f %.1f" [domain $inst] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
"""

WIDTHS = {}


def dump(script, odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", path], env=dict(os.environ, SPARE_ODB=odb),
                                capture_output=True, text=True)
    finally:
        os.unlink(path)
    if result.returncode != 0:
        sys.exit(f"spare_cells: openroad failed on {odb}:\n{result.stdout}{result.stderr}")
    return [line.split() for line in result.stdout.splitlines() if line.strip()]


def cell_widths(lef):
    widths = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            widths[name] = float(words[1])
    return widths


def row_width(cells):
    return sum(WIDTHS[cell] for _, cell in cells)


def inside(box, x0, y0, x1, y1):
    return x0 >= box[0] - 1e-3 and x1 <= box[2] + 1e-3 and y0 >= box[1] - 1e-3 and y1 <= box[3] + 1e-3


def overlaps(box, x0, y0, x1, y1):
    return x1 > box[0] + 1e-3 and x0 < box[2] - 1e-3 and y1 > box[1] + 1e-3 and y0 < box[3] - 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="the floorplan database (2_floorplan.odb)")
    parser.add_argument("reference", help="a placed layout whose registers show where each domain's logic lies")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()

    WIDTHS.update(cell_widths(args.lef))
    for _, cell in GATE_ROW + FLOP_ROW:
        if cell not in WIDTHS:
            sys.exit(f"spare_cells: {cell} not in {args.lef}")

    # FLOORPLAN
    rows = []
    macros = []
    fences = {}
    clocks = {}
    core = root = None
    for words in dump(DUMP_FLOORPLAN, args.floorplan):
        kind = words[0]
        if kind == "core":
            core = [float(value) for value in words[1:5]]
        elif kind == "row":
            x, y = float(words[1]), float(words[2])
            site, height, count = float(words[4]), float(words[5]), int(words[6])
            rows.append((y, x, x + site * count, words[3], site, height))
        elif kind == "macro":
            macros.append([float(value) for value in words[2:6]])
        elif kind == "fence":
            fences[words[1]] = [float(value) for value in words[2:6]]
        elif kind == "root":
            root = (float(words[1]), float(words[2]))
        elif kind == "clock":
            clocks[words[1]] = words[2]
    if core is None or root is None or not rows or not macros or "apb_fence" not in fences or len(clocks) != 3:
        sys.exit("spare_cells: the floorplan dump is incomplete")
    fence = fences["apb_fence"]
    halos = [[box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO] for box in macros]
    margin = HALO + HALO_CLEARANCE
    keepout = [[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in macros]

    # REFERENCE REGISTERS
    registers = []
    for words in dump(DUMP_REGISTERS, args.reference):
        if words[0] != "register":
            continue
        if len(words) != 4:
            sys.exit(f"spare_cells: register without a domain in {args.reference}: {' '.join(words)}")
        registers.append((words[1], float(words[2]), float(words[3])))
    if not registers:
        sys.exit(f"spare_cells: no scan registers in {args.reference}")

    # Row segments by height: one row may be cut into several by the macro halos.
    by_height = {}
    for y, x0, x1, orient, site, height in rows:
        by_height.setdefault(round(y, 3), []).append((x0, x1, orient, site, height))
    heights = sorted(by_height)

    def segment(y, x0, x1):
        for start, end, orient, site, height in by_height.get(round(y, 3), []):
            if x0 >= start - 1e-3 and x1 <= end + 1e-3:
                return orient, site, height
        return None

    def legal(domain, x0, y0, x1, y1):
        if any(overlaps(box, x0, y0, x1, y1) for box in keepout):
            return False
        in_fence = inside(fence, x0, y0, x1, y1)
        if domain == "apb":
            return in_fence
        if overlaps(fence, x0, y0, x1, y1):
            return False
        if abs((x0 + x1) / 2 - root[0]) < ROOT_CLEARANCE and y0 < core[1] + ROOT_CLEARANCE:
            return False
        return True

    # Two neighbouring rows with room for the group, nearest the grid point first.
    def place(domain, x, y):
        gate_width = row_width(GATE_ROW)
        flop_width = row_width(FLOP_ROW)
        best = None
        for index in range(len(heights) - 1):
            lower, upper = heights[index], heights[index + 1]
            if abs(lower - y) > PITCH / 2:
                continue
            lower_segment = by_height[lower][0]
            site, height = lower_segment[3], lower_segment[4]
            if abs(upper - lower - height) > 1e-3:
                continue
            width = max(gate_width, flop_width)
            start = core[0] + round((x - width / 2 - core[0]) / site) * site
            for shift in range(0, int(PITCH / 2 / site)):
                for sign in (1, -1):
                    x0 = start + sign * shift * site
                    distance = abs(x0 + width / 2 - x) + abs(lower + height - y)
                    if best is not None and distance >= best[0]:
                        continue
                    upper_fit = segment(upper, x0, x0 + gate_width)
                    lower_fit = segment(lower, x0, x0 + flop_width)
                    if upper_fit is None or lower_fit is None:
                        continue
                    if not legal(domain, x0, lower, x0 + width, upper + height):
                        continue
                    best = (distance, x0, lower, lower_fit[0], upper, upper_fit[0])
        return best

    # GRID
    # Points over the band at PITCH, outside halos. A point takes the domain of most reference registers
    # within REACH, and one with no register that near is left out. The APB fence gets a column of its own.
    points = []
    columns = max(1, round((core[2] - fence[2]) / PITCH))
    lines = max(1, round((core[3] - core[1]) / PITCH))
    column_pitch = (core[2] - fence[2]) / columns
    line_pitch = (core[3] - core[1]) / lines
    for column in range(columns):
        for line in range(lines):
            points.append((fence[2] + (column + 0.5) * column_pitch, core[1] + (line + 0.5) * line_pitch))
    fence_lines = max(1, round((fence[3] - fence[1]) / PITCH))
    for line in range(fence_lines):
        points.append(((fence[0] + fence[2]) / 2, fence[1] + (line + 0.5) * (fence[3] - fence[1]) / fence_lines))

    groups = []
    for x, y in points:
        if any(inside(box, x, y, x, y) for box in halos):
            continue
        counts = {}
        for domain, rx, ry in registers:
            if math.hypot(rx - x, ry - y) <= REACH:
                counts[domain] = counts.get(domain, 0) + 1
        if inside(fence, x, y, x, y):
            domain = "apb"
        elif not counts:
            continue
        else:
            domain = max(sorted(counts), key=lambda name: counts[name])
            if domain == "apb":
                domain = "core"
        placed = place(domain, x, y)
        if placed is None:
            sys.exit(f"spare_cells: no room for a {domain} group near {x:.1f} {y:.1f}")
        groups.append((domain, placed))

    # LIST
    print(f"# Generated by scripts/spare_cells.py, do not edit: python3 {' '.join(sys.argv)} > flow/spares.tsv")
    print("name\tcell\tdomain\tclock\tx\ty\torientation")
    numbers = {}
    for domain, (distance, x0, lower, lower_orient, upper, upper_orient) in sorted(
            groups, key=lambda item: (item[0] != "core", item[0], item[1][1], item[1][2])):
        numbers[domain] = numbers.get(domain, 0) + 1
        stem = f"spare_{domain}_{numbers[domain]:03d}"
        for cells, y, orient in ((GATE_ROW, upper, upper_orient), (FLOP_ROW, lower, lower_orient)):
            x = x0
            for role, cell in cells:
                clock = clocks[domain] if role == "flop" else "-"
                print(f"{stem}_{role}\t{cell}\t{domain}\t{clock}\t{x:.2f}\t{y:.2f}\t{orient}")
                x += WIDTHS[cell]
    summary = ", ".join(f"{domain} {count}" for domain, count in sorted(numbers.items()))
    print(f"spare_cells: {len(groups)} groups ({summary})", file=sys.stderr)


if __name__ == "__main__":
    main()
