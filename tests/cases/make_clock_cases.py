def layout(faults, sram='RM_IHPSG13_1P_256x64_c2_bm_bist', height=200000):
    lines = ['# Written by make_clock_cases.py', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             'DESIGN clock_case ;', 'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 820000 %d ) ;' % height,
             'ROW row0 CoreSite 4800 3780 N DO 200 BY 1 STEP 480 0 ;',
             'ROW row1 CoreSite 4800 7560 FS DO 200 BY 1 STEP 480 0 ;']
    components = ['- ff%d sg13g2_dfrbpq_1 + PLACED ( %d 3780 ) N ;' % (index, 4800 + 14400 * index) for index in range(6)]
    components += ['- sram0 %s + FIXED ( 10000 60000 ) N ;' % sram]
    components += ['- tie0 sg13g2_tiehi + PLACED ( 4800 7560 ) FS ;', '- tie1 sg13g2_tiehi + PLACED ( 9600 7560 ) FS ;']
    delays = 4 if faults else 0
    components += ['- delay%d sg13g2_dlygate4sd3_1 + PLACED ( %d 7560 ) FS ;' % (index, 20000 + 6000 * index)
                   for index in range(delays)]
    lines.append('COMPONENTS %d ;' % len(components))
    lines.extend(components)
    lines.append('END COMPONENTS')
    ports = ['clk', 'axi_aclk', 'data_in', 'data_out']
    lines.append('PINS %d ;' % len(ports))
    for index, name in enumerate(ports):
        direction = 'OUTPUT' if name == 'data_out' else 'INPUT'
        lines.append('- %s + NET %s + DIRECTION %s + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( %d 0 ) N ;'
                     % (name, name, direction, 30000 + 1920 * index))
    lines.append('END PINS')
    nets = ['- clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) ( sram0 A_CLK ) ;']
    if faults:
        nets.append('- axi_aclk ( PIN axi_aclk ) ( delay0 A ) ;')
        for index in range(1, delays):
            nets.append('- axi_delay%d ( delay%d X ) ( delay%d A ) ;' % (index, index - 1, index))
        nets.append('- axi_tree ( delay%d X ) ( ff4 CLK ) ( ff5 CLK ) ;' % (delays - 1))
    else:
        nets.append('- axi_aclk ( PIN axi_aclk ) ( ff4 CLK ) ( ff5 CLK ) ;')
    tied = ['( ff%d RESET_B )' % index for index in range(6)]
    if faults:
        tied += ['( ff%d D )' % index for index in (1, 2, 4)]
        nets.append('- tie_high ( tie0 L_HI ) %s ;' % ' '.join(tied))
    else:
        nets.append('- tie_high ( tie0 L_HI ) %s ;' % ' '.join(tied[:4]))
        nets.append('- tie_high_1 ( tie1 L_HI ) %s ;' % ' '.join(tied[4:]))
    nets.append('- data_in ( PIN data_in ) ( ff0 D ) ;')
    nets.append('- stage0 ( ff0 Q ) ( ff3 D ) ;')
    nets.append('- stage1 ( ff3 Q ) ( ff5 D ) ;')
    nets.append('- data_out ( PIN data_out ) ( ff5 Q ) ;')
    lines.append('NETS %d ;' % len(nets))
    lines.extend(nets)
    lines.append('END NETS')
    lines.append('END DESIGN')
    return '\n'.join(lines) + '\n'


with open('clocks_clean.def', 'w') as handle:
    handle.write(layout(False))
with open('clocks_faults.def', 'w') as handle:
    handle.write(layout(True))

# The derivative's SRAM, 191.34 um high, on a taller die
for name, faults in [('clocks_lr_clean.def', False), ('clocks_lr_faults.def', True)]:
    with open(name, 'w') as handle:
        handle.write(layout(faults, sram='RM_IHPSG13_1P_512x64_c2_bm_bist', height=260000))
