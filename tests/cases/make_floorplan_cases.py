DIE = (2654400, 1327200)
# Three sites (1.44 um) too wide for 2:1, with the L drawn right for its own bounding box
WIDE_DIE = (2655840, 1327200)
# Release 1.0 drew a rectangular die and snapped the notch corner to the site and row grids.
RELEASE10_DIE = (2688000, 1344000)
OLD_NOTCH_X, OLD_NOTCH_Y = 1791840, 672840
SRAM = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
COLUMNS = [10080, 794560, 1806080]
ROWS_Y = (130000, 300000, 1100000)
# The derivative: 512x64 SRAMs (784.48 x 191.34 um) on an L of 455 rows of 3.36 um, and the
# 3,060 x 1,530 um die of a first estimate, whose height is off that grid
LR_DIE = (3057600, 1528800)
LR_ROUGH_DIE = (3060000, 1530000)
LR_SRAM = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
LR_COLUMNS = [10080, 820000, 1630000]
LR_ROWS_Y = (130000, 360000, 1100000)
LR_FFT_AT = (2070000, 800000)


def layout(faults, release10=False, die=DIE, sram=SRAM, columns=COLUMNS, rows_y=ROWS_Y, fft_at=(1800000, 700000)):
    width, height = die
    corner_x, corner_y = 2 * width // 3, height // 2
    lines = ['# Written by make_floorplan_cases.py', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             'DESIGN floorplan_case ;', 'UNITS DISTANCE MICRONS 1000 ;',
             'DIEAREA ( 0 0 ) ( %d %d ) ;' % (width, height) if release10 else
             'DIEAREA ( 0 0 ) ( 0 %d ) ( %d %d ) ( %d %d ) ( %d %d ) ( %d 0 ) ;'
             % (height, corner_x, height, corner_x, corner_y, width, corner_y, width)]
    for index in range(5):
        lines.append('ROW row%d CoreSite 10080 %d %s DO 5376 BY 1 STEP 480 0 ;'
                     % (index, 11340 + index * 3780, 'N' if index % 2 == 0 else 'FS'))
    if release10:
        lines.append('ROW row_notch CoreSite 10080 669060 N DO %d BY 1 STEP 480 0 ;' % ((OLD_NOTCH_X - 10080) // 480))
    step = 480 if faults else 420
    lines.append('TRACKS Y 0 DO %d STEP %d LAYER Metal5 ;' % (height // step, step))

    components = []
    lower_orient = ['FS', 'FS', 'N' if faults else 'FS']
    lower_y, upper_y, buffer_y = rows_y
    for column, x in enumerate(columns):
        components.append('- store_lower%d %s + FIXED ( %d %d ) %s ;' % (column, sram, x, lower_y, lower_orient[column]))
        components.append('- store_upper%d %s + FIXED ( %d %d ) N ;' % (column, sram, x, upper_y))
    for column, x in enumerate(columns[:2]):
        components.append('- buffer%d %s + FIXED ( %d %d ) N ;' % (column, sram, x, buffer_y))
    for index in range(9):
        components.append('- scan_ff%d sg13g2_sdfrbp_1 + PLACED ( %d 11340 ) N ;' % (index, 100000 + 40000 * index))
    components.append('- clock_buffer sg13g2_buf_4 + PLACED ( 600000 11340 ) N ;')
    components.append('- scan_buffer sg13g2_buf_1 + PLACED ( 640000 11340 ) N ;')
    if release10:
        components.append('- notch_edge sg13g2_inv_1 + PLACED ( %d 669060 ) N ;' % (OLD_NOTCH_X - 1440))
    if faults:
        components.append('- stray sg13g2_inv_1 + PLACED ( 2000000 1000000 ) N ;')
        components.append('- crowding sg13g2_inv_1 + PLACED ( 300000 124000 ) N ;')
    lines.append('COMPONENTS %d ;' % len(components))
    lines.extend(components)
    lines.append('END COMPONENTS')

    pins = []
    def pin(name, direction, layer, x, y, vertical):
        shape = '( -100 -500 ) ( 100 500 )' if vertical else '( -500 -100 ) ( 500 100 )'
        pins.append('- %s + NET %s + DIRECTION %s + USE SIGNAL + LAYER %s %s + PLACED ( %d %d ) N ;'
                    % (name, name, direction, layer, shape, x, y))
    notch_x, notch_y = (OLD_NOTCH_X, OLD_NOTCH_Y) if release10 else (corner_x, corner_y)
    pin('fft_data[0]', 'INPUT', 'Metal3', notch_x - 500, fft_at[1], False)
    pin('fft_valid', 'INPUT', 'Metal2', fft_at[0], notch_y - 500, True)
    if faults:
        pin('cube_data[0]', 'OUTPUT', 'Metal2', 50000, 500, True)
    else:
        pin('cube_data[0]', 'OUTPUT', 'Metal3', 500, 900000, False)
    bottom = ['clk', 'axi_aclk', 'rst_n', 'axi_aresetn', 'scan_en', 'test_mode', 'trim_valid', 'axi_awvalid']
    bottom += ['scan_in[%d]' % index for index in range(8)] + ['scan_out[%d]' % index for index in range(8)]
    for index, name in enumerate(bottom):
        direction = 'OUTPUT' if name.startswith(('scan_out', 'trim')) else 'INPUT'
        pin(name, direction, 'Metal2', 100000 + 1920 * index, 500, True)
    lines.append('PINS %d ;' % len(pins))
    lines.extend(pins)
    lines.append('END PINS')

    lines.append('BLOCKAGES 7 ;')
    keepout, space = (0, 240) if release10 else (900, -900)
    lines.append('- PLACEMENT RECT ( %d %d ) ( %d %d ) ;' % (notch_x - keepout, notch_y - keepout, width, height))
    for layer in ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']:
        lines.append('- LAYER %s RECT ( %d %d ) ( %d %d ) ;' % (layer, notch_x + space, notch_y + space, width, height))
    lines.append('END BLOCKAGES')

    nets = []
    chain7_clock = 'clk' if faults else 'axi_aclk'
    clk_loads = ' '.join('( scan_ff%d CLK )' % index for index in (0, 1, 2, 3, 4, 5, 6, 8))
    nets.append('- clk ( PIN clk ) ( clock_buffer A ) ;')
    nets.append('- clk_tree ( clock_buffer X ) %s%s ;' % (clk_loads, ' ( scan_ff7 CLK )' if faults else ''))
    nets.append('- axi_aclk ( PIN axi_aclk )%s ;' % ('' if faults else ' ( scan_ff7 CLK )'))
    nets.append('- scan_en ( PIN scan_en ) %s ;' % ' '.join('( scan_ff%d SCE )' % index for index in range(9)))
    nets.append('- rst_n ( PIN rst_n ) %s ;' % ' '.join('( scan_ff%d RESET_B )' % index for index in range(9)))
    for index in range(8):
        if index == 3:
            nets.append('- scan_in[3] ( PIN scan_in[3] ) ( scan_buffer A ) ;')
            nets.append('- scan_in_buffered ( scan_buffer X ) ( scan_ff3 SCD ) ;')
        else:
            nets.append('- scan_in[%d] ( PIN scan_in[%d] ) ( scan_ff%d SCD ) ;' % (index, index, index))
    nets.append('- chain0_link ( scan_ff0 Q ) ( scan_ff8 SCD ) ( scan_ff1 D ) ;')
    nets.append('- scan_out[0] ( PIN scan_out[0] ) ( scan_ff8 Q ) ;')
    for index in range(1, 8):
        if faults and index == 5:
            nets.append('- scan_out[5] ( PIN scan_out[5] ) ;')
            nets.append('- dangling ( scan_ff5 Q ) ;')
        else:
            nets.append('- scan_out[%d] ( PIN scan_out[%d] ) ( scan_ff%d Q ) ;' % (index, index, index))
    for name in ['fft_data[0]', 'fft_valid', 'cube_data[0]', 'axi_aresetn', 'test_mode', 'trim_valid', 'axi_awvalid']:
        nets.append('- %s ( PIN %s ) ;' % (name, name))
    lines.append('NETS %d ;' % len(nets))
    lines.extend(nets)
    lines.append('END NETS')
    lines.append('END DESIGN')
    return '\n'.join(lines) + '\n'


with open('floorplan_clean.def', 'w') as handle:
    handle.write(layout(False))
with open('floorplan_faults.def', 'w') as handle:
    handle.write(layout(True))
with open('floorplan_release10.def', 'w') as handle:
    handle.write(layout(False, release10=True, die=RELEASE10_DIE))
with open('floorplan_wide.def', 'w') as handle:
    handle.write(layout(False, die=WIDE_DIE))
with open('floorplan_lr_clean.def', 'w') as handle:
    handle.write(layout(False, die=LR_DIE, sram=LR_SRAM, columns=LR_COLUMNS, rows_y=LR_ROWS_Y,
                        fft_at=LR_FFT_AT))
with open('floorplan_lr_rough.def', 'w') as handle:
    handle.write(layout(False, die=LR_ROUGH_DIE, sram=LR_SRAM, columns=LR_COLUMNS, rows_y=LR_ROWS_Y,
                        fft_at=LR_FFT_AT))
