"""Figures of the integration notes that the hand-off timing models give.

For each model (shrew_sbc_<corner>.lib): the shortest and longest clock tree
path of each clock, the inputs whose pin capacitance loads their driver with
more than 20 fF, and the largest hold and setup requirements against
clk_core. Every figure is one line "name: value". A model without a figure
that it should hold stops the script with an error.

usage: python3 flow/integration_figures.py HANDOFF_FOLDER
"""
import re
import sys


def pins(text):
    """Yield (name, body) for every pin group of a Liberty cell."""
    for match in re.finditer(r'(?<![\w])pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index]


def timings(body):
    """Yield (timing_type, related_pin, [values]) for every timing group of a pin."""
    for block in re.split(r'\btiming\(\)\s*\{', body)[1:]:
        kind = re.search(r'timing_type\s*:\s*(\w+);', block)
        related = re.search(r'related_pin\s*:\s*"([^"]+)";', block)
        values = [float(value) for group in re.findall(r'values\("([^"]+)"\)', block)
                  for value in group.split(',')]
        if kind is None or not values:
            raise ValueError('a timing group without its type or values')
        yield kind.group(1), related.group(1) if related else None, values


def main(folder):
    for corner in ('ss', 'tt', 'ff'):
        path = f'{folder}/shrew_sbc_{corner}.lib'
        with open(path) as handle:
            text = handle.read()
        trees = {}
        heavy = []
        inputs = 0
        hold = None
        setup = None
        for name, body in pins(text):
            direction = re.search(r'direction\s*:\s*(\w+);', body)
            if direction is None:
                raise ValueError(f'{path}: pin {name} has no direction')
            direction = direction.group(1)
            capacitance = re.search(r'capacitance\s*:\s*([-0-9.eE]+);', body)
            groups = list(timings(body))
            for kind, related, values in groups:
                if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                    trees.setdefault(name, {})[kind] = values
            if direction != 'input' or name.startswith('clk_'):
                continue
            inputs += 1
            if capacitance is None:
                raise ValueError(f'{path}: input {name} has no capacitance')
            if float(capacitance.group(1)) > 0.020:
                heavy.append((float(capacitance.group(1)), name))
            for kind, related, values in groups:
                if related != 'clk_core':
                    continue
                if kind == 'hold_rising' and (hold is None or max(values) > hold[0]):
                    hold = (max(values), name)
                if kind == 'setup_rising' and (setup is None or max(values) > setup[0]):
                    setup = (max(values), name)
        for clock in ('clk_core', 'clk_apb'):
            paths = trees.get(clock, {})
            if set(paths) != {'min_clock_tree_path', 'max_clock_tree_path'}:
                raise ValueError(f'{path}: no clock tree paths for {clock}')
            shortest = min(paths['min_clock_tree_path'])
            longest = max(paths['max_clock_tree_path'])
            print(f'tree path {clock} {corner}: {shortest:.3f} to {longest:.3f} ns')
        if hold is None or setup is None:
            raise ValueError(f'{path}: no hold or setup requirement against clk_core')
        heavy.sort(reverse=True)
        print(f'inputs over 20 fF {corner}: {len(heavy)} of {inputs}, largest {heavy[0][1]} '
              f'{1000 * heavy[0][0]:.0f} fF' if heavy else f'inputs over 20 fF {corner}: 0 of {inputs}')
        print(f'hold requirement {corner}: {hold[0]:.3f} ns at {hold[1]}')
        print(f'setup requirement {corner}: {setup[0]:.3f} ns at {setup[1]}')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
