"""Writes the frozen wire check's test inputs: a start DEF, a change of the listed nets alone, and faulty ones."""
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def layout(nets, components, cut=False):
    lines = [
        'VERSION 5.8 ;',
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        'DESIGN glazing_ddm ;',
        'UNITS DISTANCE MICRONS 1000 ;',
        'DIEAREA ( 0 0 ) ( 20000 20000 ) ;',
        f'COMPONENTS {len(components)} ;',
    ]
    lines += [f'    - {name} {master} + PLACED ( {x} {y} ) N ;' for name, master, x, y in components]
    lines += ['END COMPONENTS', 'PINS 0 ;', 'END PINS', f'NETS {len(nets)} ;']
    for name, text in nets:
        lines.append(f'    - {name} {text}')
    if not cut:
        lines += ['END NETS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


COMPONENTS = [('g1', 'sg13g2_inv_1', 1920, 3780), ('g2', 'sg13g2_nand2_1', 5760, 3780),
              ('spare_00_mux0', 'sg13g2_mux2_1', 9600, 3780)]
A = ('a', '( g1 Y ) ( g2 A ) + USE SIGNAL\n      + ROUTED Metal2 ( 2400 4200 ) ( 6240 * ) Via1_XY\n      NEW Metal1 ( 6240 4200 ) Via1_XY ;')
B = ('b', '( g2 Y ) ( spare_00_mux0 A0 ) + USE SIGNAL\n      + ROUTED Metal2 ( 6720 4200 ) ( 10080 * ) ;')
B_MOVED = ('b', '( g2 Y ) ( spare_00_mux0 A0 ) + USE SIGNAL\n      + ROUTED Metal3 ( 6720 4200 ) ( 10080 * ) ;')
C = ('c', '( g2 B ) + USE SIGNAL ;')
C_NEW = ('c', '( g2 B ) ( spare_00_mux0 S ) + USE SIGNAL\n      + ROUTED Metal3 ( 6240 4620 ) ( 10080 * ) Via2_XY ;')
ECO = ('eco_net_1', '( spare_00_mux0 X ) + USE SIGNAL\n      + ROUTED Metal2 ( 10560 4200 ) ( * 8000 ) ;')

CASES = {
    'frozen_wires_start.def': layout([A, B, C], COMPONENTS),
    'frozen_wires_clean.def': layout([A, B, C_NEW, ECO], COMPONENTS),
    'frozen_wires_faults.def': layout([A, B_MOVED, C_NEW, ECO],
                                      COMPONENTS[:2] + [('spare_00_mux0', 'sg13g2_mux2_1', 10080, 3780)]),
    'frozen_wires_truncated.def': layout([A, B, C_NEW, ECO], COMPONENTS, cut=True),
    'frozen_wires_nets.txt': 'c\neco_net_1\n',
}

if __name__ == '__main__':
    for name, text in CASES.items():
        with open(os.path.join(HERE, name), 'w') as handle:
            handle.write(text)
        print(f'wrote {name}')
