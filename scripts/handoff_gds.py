import sys

import pya

top_name = "hopea_pwe"
block_name = "pwe_port"
errors = []


def shapes_by_layer(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


top_layout = pya.Layout()
top_layout.read(top_gds)
tops = [cell.name for cell in top_layout.top_cells()]
if tops != [top_name]:
    print(f"handoff_gds: top cells {tops}, expected {top_name} alone")
    sys.exit(1)
top = top_layout.cell(top_name)
merged = top_layout.cell(block_name)
if merged is None:
    print(f"handoff_gds: {top_gds} holds no {block_name} cell")
    sys.exit(1)

# placements and outline
count = sum(inst.size() for inst in top.each_inst() if inst.cell.name == block_name)
if count != int(placements):
    errors.append(f"{count} placements of {block_name}, the netlist has {placements}")
width, height = (float(value) for value in size.split())
box = merged.dbbox()
if abs(box.width() - width) > top_layout.dbu or abs(box.height() - height) > top_layout.dbu:
    errors.append(f"{block_name} spans {box.width()} x {box.height()} um, its LEF {width} x {height} um")

# content
merged_shapes = shapes_by_layer(top_layout, merged)
total = sum(merged_shapes.values())
if not total:
    errors.append(f"{block_name} in {top_gds} has no shapes")
print(f"handoff_gds: {block_name} placed {count} times, {total} shapes on {len(merged_shapes)} layers, "
      f"{merged.child_cells()} child cells")

# The merged cell must be the partition's own stream. The top's layout has layers that the
# partition never uses, which the comparison reports alone, so those must hold no shape of it.
block_layout = pya.Layout()
block_layout.read(port_gds)
block = block_layout.cell(block_name)
if block is None:
    errors.append(f"{port_gds} holds no {block_name} cell")
else:
    differences = []
    diff = pya.LayoutDiff()
    for event in ("bbox_differs", "cell_in_a_only", "cell_in_b_only", "cell_name_differs", "instance_in_a_only",
                  "instance_in_b_only", "polygon_in_a_only", "polygon_in_b_only", "box_in_a_only", "box_in_b_only",
                  "path_in_a_only", "path_in_b_only", "text_in_a_only", "text_in_b_only", "edge_in_a_only",
                  "edge_in_b_only", "dbu_differs"):
        handlers = getattr(diff, f"on_{event}")
        handlers += lambda *args, name=event: differences.append(name)
    # shape differences are reported only in verbose mode, which prints nothing by itself
    diff.compare(merged, block, pya.LayoutDiff.Verbose)
    if differences:
        errors.append(f"{block_name} differs from {port_gds} ({len(differences)} differences, first {differences[0]})")
    block_layers = {str(block_layout.get_info(index)) for index in block_layout.layer_indexes()}
    foreign = sorted(layer for layer in merged_shapes if layer not in block_layers)
    if foreign:
        errors.append(f"{block_name} has shapes on layers {foreign} that {port_gds} does not use")
    if block_layout.dbu != top_layout.dbu:
        errors.append(f"database units {top_layout.dbu} and {block_layout.dbu} differ")

# The kit has no layout for its SRAMs, so they stand as empty cells.
for cell in top_layout.each_cell():
    if cell.is_empty():
        print(f"handoff_gds: {cell.name} is an empty cell")

for error in errors:
    print(f"handoff_gds: FAIL: {error}")
if not errors:
    print(f"handoff_gds: {top_gds} holds {block_name} as streamed in {port_gds}")
sys.exit(1 if errors else 0)
