import re

TOKEN = re.compile(r'\(|\)|[^\s()]+')
SECTIONS = ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'BLOCKAGES', 'GROUPS', 'REGIONS',
            'NONDEFAULTRULES', 'PINPROPERTIES', 'FILLS', 'STYLES')


def statements(lines):
    """Each ';'-terminated statement of a section, as its list of lines."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(';'):
            yield current
            current = []
    if current:
        yield current


def lef_vias(path, units=1000):
    """Via name -> its layers in LEF order, and via name -> its (layer, box) shapes in
    database units around its origin, from the technology LEF."""
    vias = {}
    shapes = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['VIA'] and len(words) >= 2:
                name = words[1]
                vias[name] = []
                shapes[name] = []
            elif name and words[:1] == ['LAYER']:
                layer = words[1]
                vias[name].append(layer)
            elif name and words[:1] == ['RECT']:
                box = tuple(round(float(value) * units) for value in words[1:5])
                shapes[name].append((layer, box))
            elif name and words[:1] == ['END']:
                name = None
    return vias, shapes


class Def:
    """A DEF file kept as its lines, with its sections split out."""

    def __init__(self, path, tech_lef):
        self.path = path
        self.order = []
        self.sections = {}
        with open(path) as handle:
            lines = handle.readlines()
        section = None
        body = []
        for line in lines:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and words[-1] == ';':
                    section = words[0]
                    body = []
                self.order.append(line)
            elif words[:2] == ['END', section]:
                self.sections[section] = body
                self.order.append(section)
                self.order.append(line)
                section = None
            else:
                body.append(line)
        if section is not None:
            raise SystemExit(f'{path}: section {section} has no end')
        self.via_layers, self.via_shapes = lef_vias(tech_lef)
        for statement in statements(self.sections.get('VIAS', [])):
            text = ' '.join(statement)
            name = text.split()[1]
            match = re.search(r'\+ LAYERS (\w+) (\w+) (\w+)', text)
            found = list(match.groups()) if match else []
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r'\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
                if layer not in found:
                    found.append(layer)
            self.via_layers[name] = found
            self.via_shapes[name] = shapes

    def components(self):
        """Name -> (master, status, x, y, orientation)."""
        result = {}
        for statement in statements(self.sections.get('COMPONENTS', [])):
            tokens = TOKEN.findall(' '.join(statement))
            placement = (None, None, None, None)
            for index, token in enumerate(tokens):
                if tokens[index - 1] == '+' and token in ('PLACED', 'FIXED', 'COVER', 'FIRM'):
                    placement = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                elif tokens[index - 1] == '+' and token == 'UNPLACED':
                    placement = (token, None, None, None)
            result[tokens[1]] = (tokens[2],) + placement
        return result

    def nets(self, section='NETS'):
        """Name -> (set of (component, pin), statement lines)."""
        result = {}
        for statement in statements(self.sections.get(section, [])):
            text = ' '.join(line.strip() for line in statement)
            head = text.split(' + ')[0]
            result[head.split()[1]] = (set(re.findall(r'\( (\S+) (\S+) \)', head)), statement)
        return result

    def elements(self, statement):
        """A net's routing as a list of (kind, layer or via, geometry, layers) tuples: one for
        each wire, patch and via, with '*' resolved and the layer followed through vias."""
        text = ' '.join(line.strip() for line in statement).rstrip(';')
        result = []
        for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ', text)[1:]:
            tokens = TOKEN.findall(re.split(r' \+ ', part)[0])
            layer = tokens[0]
            last = None
            extension = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token in ('TAPER', 'VIRTUAL'):
                    index += 1
                elif token in ('TAPERRULE', 'STYLE', 'MASK', 'SHAPE'):
                    index += 2
                elif token == 'RECT':
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    result.append(('rect', layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), (layer,)))
                    index += 7
                elif token == '(':
                    close = tokens.index(')', index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    point_extension = values[2] if len(values) > 2 else None
                    if last is not None:
                        result.append(('wire', layer, (last, (x, y), extension, point_extension), (layer,)))
                    last = (x, y)
                    extension = point_extension
                    index = close + 1
                else:
                    layers = tuple(self.via_layers.get(token, (token,)))
                    result.append(('via', token, last, layers))
                    metals = [name for name in layers if name.startswith('M') or name == 'Pad']
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                    index += 1
        return result
