#!/usr/bin/env python3
"""Late and early Liberty models from nominal write_timing_model libraries, one per data transition."""

import argparse
import re
import sys

CHECK_TYPES = {"setup_rising", "hold_rising"}
CLOCK_TYPES = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TEMPLATE = "check_template"

# Arcs on the clock side must not move with the data transition. The models
# are written in one session, so they agree to the last digit.
CLOCK_SIDE_TOLERANCE = 0.001


class ModelError(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("derated", "nominal") or fields[4] not in ("rise", "fall"):
                raise ModelError(f"{path}:{number}: can't read '{line.strip()}'")
            try:
                value = float(fields[5])
            except ValueError:
                raise ModelError(f"{path}:{number}: '{fields[5]}' is not a number")
            figures[tuple(fields[:5])] = value
    if not figures:
        raise ModelError(f"{path} holds no figures")
    return figures


TREE_KINDS = {"min": "min_clock_tree_path", "max": "max_clock_tree_path"}


def read_block_trees(paths):
    """Clock-tree arcs of hardened blocks' models: {(cell, view, pin, side, rf): ps}.

    The late model serves the level's max analysis and the early one its
    min analysis, as the level reads them (read_liberty -max and -min)."""
    trees = {}
    for path in paths:
        view = cell = pin = timing_type = sense = table = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if match := LIBRARY.match(line):
                    name = match.group(1)
                    view = "late" if name.endswith("_late") else "early" if name.endswith("_early") else None
                    if view is None:
                        raise ModelError(f"{path}: library {name} is neither a late nor an early model")
                elif match := CELL.match(line):
                    cell = match.group(1).strip('"')
                elif match := PIN.match(line):
                    pin = match.group(1)
                    timing_type = sense = None
                elif TIMING.match(line):
                    timing_type = sense = None
                elif match := TIMING_TYPE.match(line):
                    timing_type = match.group(1)
                elif match := TIMING_SENSE.match(line):
                    sense = match.group(1)
                elif match := TABLE.match(line):
                    table = match.group(2)
                elif (match := VALUES.match(line)) and timing_type in TREE_KINDS.values() \
                        and table in ("cell_rise", "cell_fall") and sense in (None, "positive_unate"):
                    value = numbers(match.group(2))
                    if len(value) != 1:
                        raise ModelError(f"{path}:{number}: {timing_type} of {pin} is not a scalar")
                    side = "min" if timing_type == TREE_KINDS["min"] else "max"
                    trees[(cell, view, pin, side, table.split("_")[1])] = value[0]
        if view is None or cell is None:
            raise ModelError(f"{path} has no library or no cell")
    return trees


def merge_refined(figures, refined):
    """Input figures of a second session that searched some inputs on their
    own. Both sessions' margins are margins of real paths, so the larger
    one is the worse path."""
    for key, value in refined.items():
        if key[2] not in ("setup", "hold"):
            raise ModelError(f"a refined figure is no setup or hold figure: {' '.join(key)}")
        figures[key] = max(value, figures.get(key, value))
    return figures


class Sides:
    """Offsets of one arc for the late and the early model.

    With mismatches set, a nominal check that disagrees with the session
    names its input there instead of stopping, so that a second session can
    search that input on its own."""

    def __init__(self, figures, tolerance, mismatches=None, block_trees=None):
        self.figures = figures
        self.tolerance = tolerance
        self.mismatches = mismatches
        self.block_trees = block_trees or {}
        self.used = set()
        self.worst_mismatch = 0.0
        self.replaced = []

    def get(self, analysis, slew, kind, name, rf):
        key = (analysis, slew, kind, name, rf)
        if key not in self.figures:
            raise ModelError(f"no {analysis} {kind} figure for {name} {rf} at {slew} ps")
        self.used.add(key)
        return self.figures[key]

    def agree(self, model, nominal, what):
        mismatch = abs(model - nominal)
        self.worst_mismatch = max(self.worst_mismatch, mismatch)
        if mismatch > self.tolerance:
            raise ModelError(f"{what}: the model gives {model:.3f} ps and the session {nominal:.3f} ps, "
                             f"over {self.tolerance} ps apart")

    def check(self, timing_type, pin, related, rf, slew, value):
        """The check's late or early value: the nominal one moved by the
        session's derated less nominal figure for the same input and clock.

        Both figures are the largest margin over the input's paths to the
        clock's registers. Where they disagree, with mismatches set, the
        input is named for a search on its own."""
        kind = timing_type.split("_")[0]
        name = f"{pin} {related}"
        nominal = self.get("nominal", slew, kind, name, rf)
        shift = self.get("derated", slew, kind, name, rf) - nominal
        what = f"{kind} {pin} ({related}) {rf} at {slew} ps"
        if self.mismatches is not None and abs(value - nominal) > self.tolerance:
            self.mismatches.setdefault(pin, f"{kind} ({related}) {rf} at {slew} ps: the model gives "
                                            f"{value:.3f} ps and the session {nominal:.3f} ps")
        else:
            self.agree(value, nominal, what)
        return value + shift

    def block_pins(self, analysis, side, port, rf):
        """Arrivals at the hardened blocks' clock pins on a clock port,
        each with its block's own clock tree added."""
        arrivals = []
        for key, value in self.figures.items():
            if key[:3] != (analysis, "-", f"block_{side}") or key[4] != rf:
                continue
            fields = key[3].split(" ")
            if len(fields) != 3:
                raise ModelError(f"can't read the block clock pin '{key[3]}'")
            clock_port, block_pin, cell = fields
            if clock_port != port:
                continue
            view = "late" if side == "max" else "early"
            tree = (cell, view, block_pin.rsplit("/", 1)[-1], side, rf)
            if tree not in self.block_trees:
                raise ModelError(f"no {view} {TREE_KINDS[side]} {rf} arc of {cell} pin {tree[2]} "
                                 f"for {block_pin}: give its models with --block-models")
            self.used.add(key)
            arrivals.append(value + self.block_trees[tree])
        return arrivals

    def tree(self, analysis, edge, side, port, rf):
        """The earliest or latest register clock pin of a clock port, the
        registers inside hardened blocks included."""
        key = (analysis, "-", f"tree_{edge}_{side}", port, rf)
        values = []
        if key in self.figures and self.figures[key] is not None:
            self.used.add(key)
            values.append(self.figures[key])
        values += self.block_pins(analysis, side, port, rf)
        if not values:
            raise ModelError(f"no {analysis} tree_{edge}_{side} figure for {port} {rf}")
        return min(values) if edge == "first" else max(values)

    def clock_side(self, timing_type, pin, rf, value):
        """The arc's nominal value and its late and early offsets."""
        if timing_type == "rising_edge":
            nominal = self.get("nominal", "-", "output_max", pin, rf)
            late = self.get("derated", "-", "output_max", pin, rf) - nominal
            early = self.get("derated", "-", "output_min", pin, rf) - nominal
            return value, late, early
        # The clock tree arcs are the earliest and the latest register
        # clock pin. The falling ones count from the falling edge, so only
        # the rising ones can be compared with the session.
        #
        # Behind a hardened block's clock pin, write_timing_model picks the
        # pin by its arrival plus the block's own tree but writes the
        # arrival alone, so a level with hardened blocks gets a latest
        # register earlier than its earliest. Its clock-tree arcs are the
        # session's figures, with the blocks' trees added.
        edge = "first" if timing_type == "min_clock_tree_path" else "last"
        reference = "min" if edge == "first" else "max"
        with_blocks = any(key[2].startswith("block_") and key[3].split(" ")[0] == pin for key in self.figures)
        nominal = self.tree("nominal", edge, reference, pin, rf)
        late = self.tree("derated", edge, "max", pin, rf) - nominal
        early = self.tree("derated", edge, "min", pin, rf) - nominal
        if with_blocks:
            base = nominal
            if rf == "fall":
                base -= self.get("nominal", "-", "fall_edge", pin, "fall")
                self.get("derated", "-", "fall_edge", pin, "fall")
            self.replaced.append(f"{timing_type} {pin} {rf}: {value:.3f} ps in the model, "
                                 f"{base:.3f} ps with the blocks' trees")
            return base, late, early
        if rf == "rise":
            self.agree(value, nominal, f"{timing_type} {pin} {rf}")
        return value, late, early


PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TIMING_SENSE = re.compile(r"^\s*timing_sense\s*:\s*(\w+)\s*;")
CELL = re.compile(r"^\s*cell\s*\(\s*([^)\s]+)\s*\)\s*\{")
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)"
                   r"\((\w+)\)\s*\{")
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
LIBRARY = re.compile(r"^library\s*\((\S+)\)\s*\{")
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"[^"]*"(;\s*)$')
FIRST_TEMPLATE = re.compile(r"^(\s*)lu_table_template\(")


def numbers(text):
    return [float(value) for value in text.split(",")]


def axis(values):
    return ",  ".join(f"{value:.5f}" for value in values)


def check_template(indent, clock_slew, slew_axis):
    return [f"{indent}lu_table_template({CHECK_TEMPLATE}) {{\n",
            f"{indent}  variable_1 : related_pin_transition;\n",
            f"{indent}  variable_2 : constrained_pin_transition;\n",
            f'{indent}  index_1("{axis([clock_slew])}");\n',
            f'{indent}  index_2("{slew_axis}");\n',
            f"{indent}}}\n"]


def split_models(models, slews, clock_slew, sides):
    """models: the lines of each nominal library, in the order of slews."""
    reference, source = models[0]
    for lines, path in models[1:]:
        if len(lines) != len(reference):
            raise ModelError(f"{path} and {source} differ in length")
    late, early = [], []
    pin = related = timing_type = table = None
    library = None
    template_written = False
    tables = 0
    slew_axis = axis([float(slew) for slew in slews])
    for number, line in enumerate(reference):
        others = [lines[number] for lines, _ in models[1:]]
        values = VALUES.match(line)
        for other, (_, path) in zip(others, models[1:]):
            if other != line and not (values and VALUES.match(other)):
                raise ModelError(f"{path}:{number + 1} differs from {source} outside a table")
        late_lines = early_lines = [line]
        if match := LIBRARY.match(line):
            library = match.group(1)
            late_lines = [f"library ({library}_late) {{\n"]
            early_lines = [f"library ({library}_early) {{\n"]
        elif match := COMMENT.match(line):
            late_lines = [f'{match.group(1)}"late view of {library}, written by flow/model_sides.py"{match.group(2)}']
            early_lines = [f'{match.group(1)}"early view of {library}, written by flow/model_sides.py"{match.group(2)}']
        elif (match := FIRST_TEMPLATE.match(line)) and not template_written:
            late_lines = early_lines = check_template(match.group(1), clock_slew, slew_axis) + [line]
            template_written = True
        elif match := PIN.match(line):
            pin = match.group(1)
            related = timing_type = None
        elif TIMING.match(line):
            related = timing_type = None
        elif match := RELATED_PIN.match(line):
            related = match.group(1)
        elif match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
            if timing_type not in CHECK_TYPES | CLOCK_TYPES:
                raise ModelError(f"{source}:{number + 1}: timing_type {timing_type} is not handled")
        elif match := TABLE.match(line):
            table = match.group(2)
            if timing_type is None:
                raise ModelError(f"{source}:{number + 1}: {related} to {pin} is an input-to-output arc, "
                                 f"which has no late and early figures")
            if timing_type in CHECK_TYPES:
                if match.group(3) != "scalar":
                    raise ModelError(f"{source}:{number + 1}: {timing_type} of {pin} is not a scalar")
                late_lines = early_lines = [f"{match.group(1)}{table}({CHECK_TEMPLATE}) {{\n"]
        elif values:
            if table in ("rise_constraint", "fall_constraint"):
                rf = table.split("_")[0]
                indent = values.group(1)
                merged = []
                for slew, text in zip(slews, [values.group(2)] + [VALUES.match(other).group(2) for other in others]):
                    value = numbers(text)
                    if len(value) != 1:
                        raise ModelError(f"{source}:{number + 1}: {timing_type} of {pin} is not a scalar")
                    merged.append(sides.check(timing_type, pin, related, rf, slew, value[0]))
                late_lines = early_lines = [f'{indent}index_1("{axis([clock_slew])}");\n',
                                            f'{indent}index_2("{slew_axis}");\n',
                                            f'{indent}values("{",".join(f"{value:.5f}" for value in merged)}");\n']
                tables += 1
            elif table in ("cell_rise", "cell_fall"):
                if timing_type not in CLOCK_TYPES:
                    raise ModelError(f"{source}:{number + 1}: {table} in a {timing_type} arc")
                rf = table.split("_")[1]
                value = numbers(values.group(2))
                for other, (_, path) in zip(others, models[1:]):
                    if max(abs(a - b) for a, b in zip(value, numbers(VALUES.match(other).group(2)))) \
                            > CLOCK_SIDE_TOLERANCE:
                        raise ModelError(f"{path}:{number + 1}: {timing_type} {table} of {pin} moves with "
                                         f"the data transition")
                base, late_shift, early_shift = sides.clock_side(timing_type, pin, rf, value[0])
                if base != value[0]:
                    value = [v - value[0] + base for v in value]
                late_lines = [f'{values.group(1)}values("{",".join(f"{v + late_shift:.5f}" for v in value)}");\n']
                early_lines = [f'{values.group(1)}values("{",".join(f"{v + early_shift:.5f}" for v in value)}");\n']
                tables += 1
            elif table not in ("rise_transition", "fall_transition"):
                raise ModelError(f"{source}:{number + 1}: values outside a pin's timing group")
            table = None
        late.extend(late_lines)
        early.extend(early_lines)
    if library is None:
        raise ModelError(f"{source} has no library group")
    if tables == 0 or not template_written:
        raise ModelError(f"{source} has no timing arcs or no table template")
    unused = sorted(key for key in set(sides.figures) - sides.used
                    if key[0] == "nominal" and key[2] in ("setup", "hold"))
    if unused:
        raise ModelError(f"{len(unused)} check figures have no arc in the models, first {' '.join(unused[0])}")
    return late, early, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nominal", required=True,
                        help="libraries written by write_timing_model, {slew} for the data transition")
    parser.add_argument("--slews", required=True, help="data transitions in ps, rising")
    parser.add_argument("--clock-slew", required=True, type=float, help="transition at the clock port in ps")
    parser.add_argument("--arcs", required=True, help="arc figures written by flow/abstract.tcl")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps between the models' nominal checks and the session's (default 0.5)")
    parser.add_argument("--mismatches",
                        help="write the inputs whose nominal checks disagree with the session here, one a "
                             "line, and exit with 3 and no models if there are any")
    parser.add_argument("--refined", help="figures of a second session that searched some inputs on their own")
    parser.add_argument("--block-models", nargs="*", default=[],
                        help="late and early models of the level's hardened blocks, as the session read them")
    args = parser.parse_args()
    try:
        slews = args.slews.split()
        values = [float(slew) for slew in slews]
        if len(slews) < 2 or values != sorted(set(values)):
            raise ModelError(f"--slews '{args.slews}' must hold two or more rising values")
        figures = read_figures(args.arcs)
        if args.refined:
            figures = merge_refined(figures, read_figures(args.refined))
        mismatches = {} if args.mismatches else None
        sides = Sides(figures, args.tolerance, mismatches, read_block_trees(args.block_models))
        models = []
        for slew in slews:
            path = args.nominal.format(slew=slew)
            with open(path) as handle:
                models.append((handle.readlines(), path))
        late, early, tables = split_models(models, slews, args.clock_slew, sides)
    except (ModelError, OSError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    if mismatches:
        with open(args.mismatches, "w") as handle:
            handle.writelines(f"{pin}\n" for pin in sorted(mismatches))
        for pin in sorted(mismatches):
            print(f"{pin}: {mismatches[pin]}")
        print(f"{len(mismatches)} inputs disagree with the session; no models written")
        return 3
    for path, text in ((args.late, late), (args.early, early)):
        with open(path, "w") as handle:
            handle.writelines(text)
    for line in sides.replaced:
        print(line)
    print(f"{tables} tables over {len(slews)} data transitions, nominal checks within "
          f"{sides.worst_mismatch:.3f} ps of the session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
