"""Picture of a routed MLSD database for the README.

Standard cells are coloured by unit, the SRAM banks outlined and named, the
engines named at the centre of their cells, signal wires drawn pale and the
M7 power straps (10.8 um pitch; the mesh on M8 and M9, at 5 um, would hide
the cells) as thin outlines. Reads the DEF that the final
stage writes, with the kit's LEFs, and writes a PNG ($PYTHON_EXE, which has
the klayout module).

    $PYTHON_EXE flow/unit_picture.py FINAL.def OUTPUT.png --lef TECH.lef CELLS.lef ... MACRO.lef
"""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Legend entries in order: label, colour, and a test on the unit name
UNITS = [
    ('input and deskew', '#e6b800', lambda unit: unit == 'u_input'),
    ('sample buffer', '#2e9e44', lambda unit: unit == 'u_sample_buffer'),
    ('engines (even)', '#2f6fd0', lambda unit: re.fullmatch(r'gen_engine\[\d*[02468]\]\..*', unit) is not None),
    ('engines (odd)', '#6fa8f0', lambda unit: re.fullmatch(r'gen_engine\[\d*[13579]\]\..*', unit) is not None),
    ('event search', '#f07c1e', lambda unit: unit.startswith('u_event')),
    ('reliability', '#8e44ad', lambda unit: unit == 'u_reliability'),
    ('decision buffer', '#d62728', lambda unit: unit == 'u_decision_buffer'),
    ('control: APB, configuration, counters', '#8c6d31',
     lambda unit: unit in ('u_apb', 'u_config_sync', 'u_counters', 'u_idle', 'u_clk_reset_sync', 'u_pclk_reset_sync')),
    ('top: clock tree, repair buffers', '#7f7f7f', lambda unit: True),
]
WIRE_COLOUR = '#d9d9d9'
STRAP_COLOUR = '#9a9a9a'
MACRO_COLOUR = '#000000'
SIGNAL_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
STRAP_LAYERS = ['M7']


def unit_of(name):
    """The instance's path up to its first u_ component, as flow/config.tcl has it."""
    path = name.replace('\\', '').split('.')
    for depth in range(len(path) - 1):
        if path[depth].startswith('u_'):
            return '.'.join(path[:depth + 1])
    return 'top'


def bank_label(name):
    """S0 to S7 for the sample buffer's banks; D0 to D5 for the decision
    buffer's, its decision banks first and then its sample banks."""
    path = name.replace('\\', '')
    match = re.search(r'u_sample_buffer\.gen_bank\[(\d+)\]', path)
    if match:
        return f'S{match.group(1)}'
    match = re.search(r'u_decision_buffer\.gen_(decision|sample)_bank\[(\d+)\]', path)
    if match:
        return f'D{int(match.group(2)) + (0 if match.group(1) == "decision" else 2)}'
    raise SystemExit(f'unit_picture FAIL: macro {name} is in no known bank')


def macro_sizes(lef_files, dbu):
    """Each LEF macro's size in database units, read from its SIZE line."""
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[macro] = (round(float(words[1]) / dbu), round(float(words[3].rstrip(';')) / dbu))
    return sizes


def colour(text):
    return int(text[1:], 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('definition')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=1000)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.routing_suffix = '.W'
    config.routing_datatype = 1
    config.special_routing_suffix = '.S'
    config.special_routing_datatype = 2
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_cell_outlines = True
    config.instance_property_name = 'inst'
    source = db.Layout()
    source.read(args.definition, options)
    top = source.top_cell()
    layers = {str(source.get_info(index).name): index for index in source.layer_indexes()}

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell('mlsd')
    wire_layer = picture.layer(1, 0)
    strap_layer = picture.layer(2, 0)
    macro_layer = picture.layer(3, 0)
    text_layer = picture.layer(4, 0)
    unit_layers = [picture.layer(10 + index, 0) for index in range(len(UNITS))]

    for name in SIGNAL_LAYERS:
        if f'{name}.W' not in layers:
            raise SystemExit(f'unit_picture FAIL: no signal wires on {name} in {args.definition}')
        cell.shapes(wire_layer).insert(top.shapes(layers[f'{name}.W']))
    for name in STRAP_LAYERS:
        if f'{name}.S' not in layers:
            raise SystemExit(f'unit_picture FAIL: no power straps on {name} in {args.definition}')
        cell.shapes(strap_layer).insert(top.shapes(layers[f'{name}.S']))

    sizes = macro_sizes(args.lef, source.dbu)
    counts = defaultdict(int)
    engine_boxes = defaultdict(list)
    banks = 0
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith(('VIA', 'via', 'FILLER', 'TAPCELL', 'DECAP')):
            continue
        name = instance.property('inst')
        if name is None:
            raise SystemExit(f'unit_picture FAIL: an instance of {master} has no name')
        if master not in sizes:
            raise SystemExit(f'unit_picture FAIL: no SIZE for {master} in the LEFs')
        box = db.Box(0, 0, *sizes[master]).transformed(instance.trans)
        if master.startswith('fakeregfile'):
            cell.shapes(macro_layer).insert(box)
            text = db.Text(bank_label(name), db.Trans(box.center()))
            cell.shapes(text_layer).insert(text)
            banks += 1
            continue
        unit = unit_of(name)
        index = next(index for index, entry in enumerate(UNITS) if entry[2](unit))
        cell.shapes(unit_layers[index]).insert(box)
        counts[index] += 1
        match = re.fullmatch(r'gen_engine\[(\d+)\]\.u_engine', unit)
        if match:
            engine_boxes[int(match.group(1))].append(box.center())
    if banks != 14:
        raise SystemExit(f'unit_picture FAIL: {banks} banks found, 14 expected')
    if len(engine_boxes) != 10:
        raise SystemExit(f'unit_picture FAIL: cells of {len(engine_boxes)} engines found, 10 expected')
    for engine, centres in engine_boxes.items():
        xs = sorted(point.x for point in centres)
        ys = sorted(point.y for point in centres)
        median = db.Point(xs[len(xs) // 2], ys[len(ys) // 2])
        cell.shapes(text_layer).insert(db.Text(f'E{engine}', db.Trans(median)))

    # Ports and legend, to the right of the die
    die = top.bbox()
    um = round(1 / picture.dbu)
    cell.shapes(text_layer).insert(db.Text('in_*', db.Trans(db.Point(die.left - 9 * um, die.center().y))))
    cell.shapes(text_layer).insert(db.Text('out_*', db.Trans(db.Point(die.right + 3 * um, die.center().y))))
    legend_x = die.right + 16 * um
    step = die.height() // (len(UNITS) + 3)
    y = die.top - step
    for index, (label, _, _) in enumerate(UNITS):
        cell.shapes(unit_layers[index]).insert(db.Box(legend_x, y - 2 * um, legend_x + 6 * um, y + 2 * um))
        cell.shapes(text_layer).insert(db.Text(f'{label} ({counts[index]} cells)', db.Trans(db.Point(legend_x + 9 * um, y))))
        y -= step
    cell.shapes(macro_layer).insert(db.Box(legend_x, y - 2 * um, legend_x + 6 * um, y + 2 * um))
    cell.shapes(text_layer).insert(db.Text('SRAM banks: S0-S7 sample, D0-D5 decision buffer', db.Trans(db.Point(legend_x + 9 * um, y))))
    y -= step
    cell.shapes(strap_layer).insert(db.Box(legend_x, y - 2 * um, legend_x + 6 * um, y + 2 * um))
    cell.shapes(text_layer).insert(db.Text('M7 power straps; pale: signal wires', db.Trans(db.Point(legend_x + 9 * um, y))))

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config('background-color', '#ffffff')
    view.set_config('text-visible', 'true')
    view.set_config('text-font', '0')
    view.set_config('grid-visible', 'false')
    view.set_config('default-text-size', '4')
    view.set_config('text-color', '#000000')
    view.clear_layers()

    def add(layer, fill, frame, dither, width=1, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f'{picture.get_info(layer).layer}/0@1'
        node.fill_color = colour(fill)
        node.frame_color = colour(frame)
        node.dither_pattern = dither
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    # Later layers in the list are drawn over earlier ones.
    add(wire_layer, WIRE_COLOUR, WIRE_COLOUR, 0)
    for index, (_, fill, _) in enumerate(UNITS):
        add(unit_layers[index], fill, fill, 0)
    add(strap_layer, STRAP_COLOUR, STRAP_COLOUR, 1, width=1)
    add(macro_layer, MACRO_COLOUR, MACRO_COLOUR, 1, width=2)
    add(text_layer, MACRO_COLOUR, MACRO_COLOUR, 1)
    view.max_hier()
    frame = db.Box(die.left - 12 * um, die.bottom - 4 * um, legend_x + die.width() * 4 // 5, die.top + 4 * um)
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, frame.to_dtype(picture.dbu), False)
    print(f'unit_picture: {args.output}, {banks} banks, {sum(counts.values())} cells in {len(UNITS)} groups')


if __name__ == '__main__':
    sys.exit(main())
