import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets

NAME = "level_figures"
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
UTILISATION_KEYS = {"pwe_port": "utilisation.partition_pct", "hopea_pwe": "utilisation.top_pct"}


class Failure(Exception):
    pass


def read_design(odb, path):
    database = odb.dbDatabase.create()
    if not path.endswith(".def"):
        odb.read_db(database, path)
        return database

    # a DEF needs the technology, cell and macro LEFs that the flow names
    lefs = []
    for variable in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        if not os.environ.get(variable, "").strip():
            raise ValueError(f"{variable} is not set, and {path} needs it")
        lefs += os.environ[variable].split()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise ValueError(f"missing LEF {lef}")
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), path)
    return database


def figures(odb, path):
    database = read_design(odb, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = chip.getBlock()
    level = block.getName()
    if level not in UTILISATION_KEYS:
        raise ValueError(f"{path} holds {level}, which is neither hopea_pwe nor pwe_port")
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    if core_area <= 0:
        raise ValueError(f"{path} has no core area")

    cell_area = 0.0
    cells = 0
    slvt = 0
    partitions = []
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            continue
        cell_area += master.getWidth() * master.getHeight() / micron**2
        if name == "pwe_port":
            partitions.append(instance)
        elif not master.isBlock():
            cells += 1
            slvt += name.endswith("_ASAP7_75t_SL")
    if not cells:
        raise ValueError(f"{path} holds no standard cell")

    rows = [("utilisation_pct", "", 100.0 * cell_area / core_area, targets.value(UTILISATION_KEYS[level]))]
    rows.append(("slvt_pct", f"{slvt} of {cells} cells", 100.0 * slvt / cells, targets.value("slvt.max_share_pct")))

    if level == "hopea_pwe":
        if not partitions:
            raise ValueError(f"{path} holds no pwe_port instance")
        boxes = []
        for instance in partitions:
            if not instance.isPlaced():
                raise ValueError(f"{instance.getName()} is not placed in {path}")
            box = instance.getBBox()
            boxes.append((box.xMin(), box.xMax(), instance.getName()))
        boxes.sort()
        limit = targets.value("channel.max_width_um")
        for (_, west_edge, west), (east_edge, _, east) in zip(boxes, boxes[1:]):
            rows.append(("channel_um", f"{west} to {east}", (east_edge - west_edge) / micron, limit))
    return level, core_area, rows


def main():
    if len(sys.argv) < 2:
        raise Failure("usage: openroad -no_init -python checks/level_figures.py LEVEL.odb|LEVEL.def ...")
    try:
        import odb
    except ImportError:
        raise Failure("the odb module is missing, so run this under openroad -python") from None

    misses = 0
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            raise Failure(f"missing database {path}")
        try:
            level, core_area, rows = figures(odb, path)
        except (ValueError, KeyError, OSError) as error:
            raise Failure(error) from None
        print(f"{NAME}: {level} from {path}, core {core_area:.1f} um2")
        print(f"{'figure':<16} {'value':>8} {'limit':>8}  {'result':<6} {'detail'}")
        for figure, detail, value, limit in rows:
            result = "pass"
            if value > limit or value < 0:
                result = "FAIL"
                misses += 1
            print(f"{figure:<16} {value:>8.1f} {limit:>8.1f}  {result:<6} {detail}")
    if misses:
        raise Failure(f"{misses} figures miss their limits")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    code = 0
    try:
        main()
    except Failure as error:
        print(f"{NAME}: FAIL: {error}")
        code = 1
    # openroad -python prints a traceback for SystemExit, so the code is set with os._exit
    sys.stdout.flush()
    os._exit(code)
