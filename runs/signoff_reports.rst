Sign-off reports
================

Lines of the release run's reports (``runs/release_2.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit df0fc20. Release 1.0's layouts are those
of commit 90a19c8, and release 1.1's top is that layout with the ECO. Every check not listed as not
applicable passed in all three configurations. Long lines are cut at 150 characters.

Partition (``signoff run signoff/pme_slice.toml --release``)
------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack setup/func/SS 0.12528 ns (at least 0), acc0_tag[4] to lane_tag[4]$_DFF_P_/D
   slack output_setup/func/SS 0.1881 ns (at least 0), u_table.commit_tag[10]$_DFFE_PP_/QN to commit_tag[10]
   slack hold/func/SS 0.044099 ns (at least 0), scan_in[1] to g_bank[0].u_counter.compute_addr[0]$_DFFE_PP_/SI
   slack hold/func/FF 0.022619 ns (at least 0), scan_in[1] to g_bank[0].u_counter.compute_addr[0]$_DFFE_PP_/SI
   ir drop/VDD 0.40129 % (at most 0.6), 2.81 mV at g_bank[0].u_counter.sram_write_data[47]$_DFFE_PP_ (20.061, 117.45)
   ir drop/VSS 0.38786 % (at most 0.6), 2.71 mV at hold4899 (19.494, 117.18)
   power total 26.71 mW on the run test=virus, mode func, corner TT
   clocks port_skew/func/SS/clk_core 0.012442 ns (at most 0.0588), u_table.g_entry[7].tag_q[4]$_DFF_P_/CLK at 0.2601, mean 0.2476; 0 of 380 port regis
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_slice/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 20044 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M6
   routing top_supply_layer 0 nets above M6
   lock files 0 of 2 locked files are missing or changed
   lock limits 0 locked limits files of this name are not included

Top of release 1.0 (``signoff run signoff/pme.toml --release``)
---------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   slack setup/func/SS 0.1426 ns (at least 0), u_copy_engine.response_tag[6]$_DFF_P_/QN to u_staging_buffer.g_band[1].u_wd_gate.u_icg/ENA
   slack output_setup/func/SS 0.13008 ns (at least 0), u_commit_control.remap_valid$_DFFE_PP_/QN to remap_valid
   slack hold/func/SS 0.02696 ns (at least 0), u_staging_buffer.north_data[74]$_DFF_P_/QN to u_copy_engine.output_page[41]$_DFFE_PP_/SI
   slack hold/func/FF 0.005077 ns (at least 0), link_rsp_data[218] to u_copy_engine.response_data[218]$_DFF_P_/D
   ir drop/VDD 1.6334 % (at most 1.8), 11.4 mV at output559 (130.464, 2.43)
   ir drop/VSS 1.536 % (at most 1.8), 10.8 mV at input360 (118.287, 294.84)
   power total 171.4 mW on the run test=virus, mode func, corner TT
   clocks port_skew/func/SS/clk_core 0.032428 ns (at most 0.0588), u_copy_engine.response_tag[5]$_DFF_P_/CLK at 0.4821, mean 0.4497; 0 of 870 port reg
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 24857 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
   lock files 0 of 2 locked files are missing or changed
   lock limits 0 locked limits files of this name are not included

Top of release 1.1 (``signoff run signoff/pme_eco.toml --release``)
-------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_eco: 33 passed; not applicable: antenna
   slack setup/func/SS 0.14259 ns (at least 0), u_copy_engine.response_tag[6]$_DFF_P_/QN to u_staging_buffer.g_band[1].u_wd_gate.u_icg/ENA
   slack output_setup/func/SS 0.1311 ns (at least 0), u_commit_control.remap_valid$_DFFE_PP_/QN to remap_valid
   slack hold/func/SS 0.026961 ns (at least 0), u_staging_buffer.north_data[74]$_DFF_P_/QN to u_copy_engine.output_page[41]$_DFFE_PP_/SI
   slack hold/func/FF 0.004244 ns (at least 0), link_rsp_data[218] to u_copy_engine.response_data[218]$_DFF_P_/D
   ir drop/VDD 1.6334 % (at most 1.8), 11.4 mV at output559 (130.464, 2.43)
   ir drop/VSS 1.536 % (at most 1.8), 10.8 mV at input360 (118.287, 294.84)
   power total 171.4 mW on the run test=virus, mode func, corner TT
   clocks port_skew/func/SS/clk_core 0.032417 ns (at most 0.0588), u_copy_engine.response_tag[5]$_DFF_P_/CLK at 0.482, mean 0.4496; 0 of 870 port regi
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_eco/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 24864 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
   frozen placement 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   frozen outline 0 changes
   frozen clock_tree 0 changes
   faults hold_while_busy_only caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 16857: BIST mid-copy: 64 lines of page 1282cc97e read, 1
   faults hold_once_done_only caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e wi
   faults frame_pop_not_held caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 16857: BIST mid-copy: 64 lines of page 1282cc97e read, 112
   faults line_done_not_held caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e wit
   faults hold_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap no
   faults release_1_0_rtl caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e with f
   faults hold_always caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap noti
   goals cells_added 7 (at most 7)
   goals cells_removed 0 (at most 0)
   goals cells_moved 0 (at most 0)
   goals nets_rerouted 14 (at most 14)
   equiv outputs 495 of 495 outputs proved equal to the synthesised netlist
   equiv registers 4609 of 4609 registers' next states proved equal to the synthesised netlist
   lock files 0 of 2 locked files are missing or changed

Release 3: the 1 GHz grade
==========================

Lines of the reports of the grade in the release run of the grade (``runs/grade_1ghz_release.rst``):
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 80f4188. The same run gave
the three configurations of releases 1.0 and 1.1 the verdicts above, and the same setup, hold, port
skew, drop and power figures (compared in ``runs/grade_1ghz_release.rst``). Long lines are cut at 150 characters.

Partition of the 1 GHz grade (``signoff run signoff/pme_slice_1ghz.toml --release``)
------------------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   slack setup/func/SS 0.065119 ns (at least 0), acc0_tag[13] to lane_tag[13]$_DFF_P_/D
   slack output_setup/func/SS 0.11455 ns (at least 0), u_table.commit_tag[11]$_DFFE_PP_/QN to commit_tag[11]
   slack hold/func/SS 0.050716 ns (at least 0), scan_in[2] to u_mbist.addr[3]$_DFFE_PP_/SI
   slack hold/func/FF 0.020262 ns (at least 0), scan_in[2] to u_mbist.addr[3]$_DFFE_PP_/SI
   ir drop/VDD 0.34957 % (at most 0.6), 2.45 mV at g_bank[0].g_sram[0].u_sram.u_ram (8.9, 96.768)
   ir drop/VSS 0.35629 % (at most 0.6), 2.49 mV at g_bank[0].g_sram[0].u_sram.u_ram (8.9, 96.384)
   clocks port_skew/func/SS/clk_core 0.0096529 ns (at most 0.05), u_table.g_entry[3].tag_q[5]$_DFF_P_/CLK at 0.3009, mean 0.2913; 0 of 379 port registers
   clocks port_skew/func/FF/clk_core 0.0051994 ns (at most 0.05), threshold[5]$_DFF_P_/CLK at 0.1586, mean 0.1534; 0 of 379 port registers over
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_slice_1ghz/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 20236 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M6
   routing top_supply_layer 0 nets above M6
   goals die_area_um2/min 10169 (at least 10118)
   goals die_area_um2/max 10169 (at most 10220)
   goals die_width_um/min 71.604 (at least 71.603)
   goals die_width_um/max 71.604 (at most 71.605)
   goals die_height_um/min 142.02 (at least 142.02)
   goals die_height_um/max 142.02 (at most 142.02)
   power total 31.27 mW on the run test=virus, mode func, corner TT

Top of the 1 GHz grade (``signoff run signoff/pme_1ghz.toml --release``)
------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_1ghz: 32 passed; not applicable: antenna, faults
   slack setup/func/SS 0.04703 ns (at least 0), access0_tag[2] to u_access_distributor.input_tag[2]$_DFF_P_/D
   slack output_setup/func/SS 0.11147 ns (at least 0), u_copy_engine.output_page[22]$_DFFE_PP_/QN to link_req_page[22]
   slack hold/func/SS 0.014974 ns (at least 0), scan_in[20] to u_apb_regs.access_index[2]$_DFFE_PP_/SI
   slack hold/func/FF 0.003434 ns (at least 0), scan_in[20] to u_apb_regs.access_index[2]$_DFFE_PP_/SI
   ir drop/VDD 1.7859 % (at most 1.8), 12.5 mV at hold7166 (111.078, 242.73)
   ir drop/VSS 1.5327 % (at most 1.8), 10.7 mV at u_staging_buffer.g_band[0].wd_q[197]$_DFF_P_ (111.645, 263.52)
   clocks port_skew/func/SS/clk_core 0.043022 ns (at most 0.05), u_copy_engine.response_tag[6]$_DFF_P_/CLK at 0.6124, mean 0.5694; 0 of 870 port register
   clocks port_skew/func/FF/clk_core 0.025416 ns (at most 0.05), u_copy_engine.response_tag[6]$_DFF_P_/CLK at 0.3208, mean 0.2954; 0 of 870 port register
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_1ghz/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 26642 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
   goals bench_access_rate_milli 2000 (at least 1980)
   goals bench_verdict_latency_cycles 6 (at most 7)
   goals bench_page_copy_cycles 128 (at most 128)
   goals die_area_um2/min 71590 (at least 71232)
   goals die_area_um2/max 71590 (at most 71948)
   goals die_width_um/min 241.7 (at least 241.7)
   goals die_width_um/max 241.7 (at most 241.7)
   goals die_height_um/min 296.19 (at least 296.19)
   goals die_height_um/max 296.19 (at most 296.19)
   power total 201.20 mW on the run test=virus, mode func, corner TT


Release 4: release 1.3, the grade with spare cells
==================================================

Lines of the reports of the grade in the release run of release 1.3
(``runs/grade_1ghz_spares_release.rst``): ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit fe7d600. The same run gave the three configurations of releases 1.0 and 1.1 the
verdicts and figures of release 3. Long lines are cut at 150 characters, and the run's build
folder is written as ``build/``.

Partition of the grade (``signoff run signoff/pme_slice_1ghz.toml --release``)
------------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   slack setup/func/SS 0.05797 ns (at least 0), u_table.retire_count[17]$_DFFE_PP_/QN to u_table.state[5]$_DFFE_PP_/D
   slack output_setup/func/SS 0.10066 ns (at least 0), u_mbist.fail[0]$_DFFE_PP_/QN to bist_fail[0]
   slack hold/func/SS 0.044589 ns (at least 0), g_bank[0].u_counter.alloc_valid$_DFF_P_/QN to u_table.g_entry[3].set_q[0]$_DFF_P_/D
   slack hold/func/FF 0.021947 ns (at least 0), g_bank[0].u_counter.alloc_tag[8]$_DFFE_PP_/QN to g_bank[1].u_queue.g_entry[5].entry_q[1]$_DFF_P_/SI
   ir drop/VDD 0.34957 % (at most 0.6), 2.45 mV at g_bank[0].g_sram[0].u_sram.u_ram (8.9, 96.768)
   ir drop/VSS 0.35629 % (at most 0.6), 2.49 mV at g_bank[0].g_sram[0].u_sram.u_ram (8.9, 96.384)
   clocks port_skew/func/SS/clk_core 0.012646 ns (at most 0.05), u_table.verdict_frame[8]$_DFF_P_/CLK at 0.2498, mean 0.2625; 0 of 379 port registers 
   clocks port_skew/func/FF/clk_core 0.0066144 ns (at most 0.05), u_table.verdict_frame[8]$_DFF_P_/CLK at 0.1342, mean 0.1408; 0 of 379 port registers
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_slice_1ghz/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 20055 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M6
   routing top_supply_layer 0 nets above M6
   goals die_area_um2/min 10169 (at least 10118)
   goals die_area_um2/max 10169 (at most 10220)
   goals die_width_um/min 71.604 (at least 71.603)
   goals die_width_um/max 71.604 (at most 71.605)
   goals die_height_um/min 142.02 (at least 142.02)
   goals die_height_um/max 142.02 (at most 142.02)
   power total 31.2 mW on the run test=virus, mode func, corner TT

Top of the grade (``signoff run signoff/pme_1ghz.toml --release``)
------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_1ghz: 32 passed; not applicable: lock, antenna
   slack setup/func/SS 0.059862 ns (at least 0), link_req_ready to u_copy_engine.output_page[27]$_DFFE_PP_/D
   slack output_setup/func/SS 0.083275 ns (at least 0), u_copy_engine.output_line[3]$_DFFE_PP_/QN to link_req_line[3]
   slack hold/func/SS 0.020334 ns (at least 0), u_copy_engine.output_page[33]$_DFFE_PP_/QN to u_copy_engine.output_page[46]$_DFFE_PP_/SI
   slack hold/func/FF 0.006962 ns (at least 0), u_copy_engine.output_page[33]$_DFFE_PP_/QN to u_copy_engine.output_page[46]$_DFFE_PP_/SI
   ir drop/VDD 1.5993 % (at most 1.8), 11.2 mV at u_staging_buffer.g_macro[7].u_staging_sram.u_sram (149.465, 25.632)
   ir drop/VSS 1.4066 % (at most 1.8), 9.85 mV at u_slice2 (204.798, 221.664)
   clocks port_skew/func/SS/clk_core 0.032964 ns (at most 0.05), u_commit_control.remap_valid$_DFFE_PP_/CLK at 0.4825, mean 0.4495; 0 of 870 port regi
   clocks port_skew/func/FF/clk_core 0.018614 ns (at most 0.05), u_commit_control.remap_valid$_DFFE_PP_/CLK at 0.2603, mean 0.2417; 0 of 870 port regi
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_1ghz/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 25500 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
   goals bench_access_rate_milli 2000 (at least 1980)
   goals bench_verdict_latency_cycles 6 (at most 7)
   goals bench_page_copy_cycles 128 (at most 128)
   goals die_area_um2/min 71590 (at least 71232)
   goals die_area_um2/max 71590 (at most 71948)
   goals die_width_um/min 241.7 (at least 241.7)
   goals die_width_um/max 241.7 (at most 241.7)
   goals die_height_um/min 296.19 (at least 296.19)
   goals die_height_um/max 296.19 (at most 296.19)
   faults copies_nothing caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5722 (5723000): records past the threshold: no remap n
   levels pme_slice build/signoff/pme_slice_1ghz/report.json says PASS
   power total 200.9 mW on the run test=virus, mode func, corner TT

Release 5: release 1.4, the transfer-error flag
===============================================

Lines of the report of release 1.4's top in the release run of release 1.4
(``runs/flag_release.rst``): ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
e09f955, in which every other configuration gave the verdicts and figures of release 4. Long lines
are cut at 150 characters, and the run's build folder is written as ``build/``.

Top of release 1.4 (``signoff run signoff/pme_1ghz_eco.toml --release``)
------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_1ghz_eco: 33 passed; not applicable: antenna
   slack setup/func/SS 0.061752 ns (at least 0), link_req_ready to u_copy_engine.output_page[27]$_DFFE_PP_/D
   slack output_setup/func/SS 0.081365 ns (at least 0), u_copy_engine.output_line[3]$_DFFE_PP_/QN to link_req_line[3]
   slack hold/func/SS 0.020332 ns (at least 0), u_copy_engine.output_page[33]$_DFFE_PP_/QN to u_copy_engine.output_page[46]$_DFFE_PP_/SI
   slack hold/func/FF 0.006961 ns (at least 0), u_copy_engine.output_page[33]$_DFFE_PP_/QN to u_copy_engine.output_page[46]$_DFFE_PP_/SI
   ir drop/VDD 1.5993 % (at most 1.8), 11.2 mV at u_staging_buffer.g_macro[7].u_staging_sram.u_sram (149.465, 25.632)
   ir drop/VSS 1.4066 % (at most 1.8), 9.85 mV at u_slice2 (204.798, 221.664)
   clocks port_skew/func/SS/clk_core 0.032954 ns (at most 0.05), u_commit_control.remap_valid$_DFFE_PP_/CLK at 0.4827, mean 0.4497; 0 of 870 port registe
   clocks port_skew/func/FF/clk_core 0.018609 ns (at most 0.05), u_commit_control.remap_valid$_DFFE_PP_/CLK at 0.2605, mean 0.2418; 0 of 870 port registe
   frozen base_layers 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   frozen outline 0 changes
   frozen clock_tree 0 changes
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_1ghz_eco/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 25507 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
   goals cells_added 0 (at most 0)
   goals cells_removed 0 (at most 0)
   goals cells_moved 0 (at most 0)
   goals cells_resized 0 (at most 0)
   goals nets_rerouted 17 (at most 17)
   faults release_1_3_rtl caught by bench:run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 5579 (5580317): STATUS reads 0000000e, the model expects 
   faults cleared_by_every_read caught by bench:run/test=review: BENCH FAIL, after: BENCH ERROR cycle 2529 (2530317): STATUS reads 00000000, the model ex
   faults cleared_by_core_reset caught by bench:run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 5579 (5580317): STATUS reads 0000000e, the model ex
   faults set_by_every_completion caught by bench:run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 6449 (6450317): STATUS reads 00000014, the model 
   faults wrong_bit caught by bench:run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 5579 (5580317): STATUS reads 0000002e, the model expects bit 4 
   faults never_clears caught by bench:run/test=reset_crossing: BENCH FAIL, after: BENCH ERROR cycle 629 (630317): STATUS reads 00000017, the model expec
   levels pme_slice build/signoff/pme_slice_1ghz/report.json says PASS
   equiv ports the same port bits as the synthesised netlist
   equiv outputs 495 of 495 outputs proved equal to the synthesised netlist
   equiv registers 4634 of 4634 registers' next states proved equal to the synthesised netlist
   equiv clocks 4610 of 4610 registers' clocks and edges proved equal to the synthesised netlist
   equiv resets 4610 of 4610 registers' resets and sets proved equal to the synthesised netlist
   equiv macros 2824 of 2824 macro inputs proved equal to the synthesised netlist
   power total 200.9 mW on the run test=virus, mode func, corner TT

Release 6: release 1.5, the power recovery
==========================================

Lines of the reports of release 1.5's two levels in the release run of release 1.5
(``runs/lp_release.rst``): ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
771365b, in which every other configuration gave the verdicts and figures of release 5. Long lines
are cut at 150 characters, and the run's build folder is written as ``build/``.

Partition of release 1.5 (``signoff run signoff/pme_slice_lp.toml --release``)
------------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice_lp: 31 passed; not applicable: antenna, rebuilt, levels
   slack setup/func/SS 0.091733 ns (at least 0), acc0_tag[9] to lane_tag[9]$_DFF_P_/D
   slack output_setup/func/SS 0.18787 ns (at least 0), u_mbist.busy$_DFFE_PP_/QN to bist_busy
   slack hold/func/SS 0.068453 ns (at least 0), u_table.g_entry[2].frame_q[22]$_DFF_P_/QN to u_table.verdict_frame[24]$_DFF_P_/SI
   slack setup/func/FF 0.27886 ns (at least 0), acc0_tag[9] to lane_tag[9]$_DFF_P_/D
   slack output_setup/func/FF 0.31974 ns (at least 0), g_bank[0].u_queue.g_entry[16].entry_q[1]$_DFF_P_/QN to scan_out[3]
   slack hold/func/FF 0.025859 ns (at least 0), g_bank[0].u_counter.sram_write_data[57]$_DFFE_PP_/QN to g_bank[0].g_sram[0].u_sram.u_ram/wd_in[57]
   ir drop/VDD 0.25271 % (at most 0.6), 1.77 mV at clkbuf_leaf_18_clk_core (56.511, 116.37)
   ir drop/VSS 0.265 % (at most 0.6), 1.86 mV at clkbuf_leaf_89_clk_core (70.227, 75.6)
   clocks port_skew/func/SS/clk_core 0.011905 ns (at most 0.0588), u_table.commit_frame[3]$_DFFE_PP_/CLK at 0.2877, mean 0.2996; 0 of 378 port registers 
   clocks slew/func/TT 40.234 ps (at most 60), u_table.outstanding[43]$_DFF_P_/CLK; 0 of 3411 pins over
   clocks port_skew/func/FF/clk_core 0.0083059 ns (at most 0.0588), start_bist$_DFF_P_/CLK at 0.1482, mean 0.1566; 0 of 378 port registers over
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   power annotated 100 % (at least 95), of 82830 pins
   power total 21.96 mW on the run test=virus, mode func, corner TT
   power period/clk_core the workload test=virus runs clk_core at 1.176 ns, and the mode func signs it off at 1.176 ns
   goals die_area_um2/min 10169 (at least 10118)
   goals die_area_um2/max 10169 (at most 10220)
   goals power_mw 21.956 (at most 25.2)
   goals die_width_um/min 71.604 (at least 71.603)
   goals die_width_um/max 71.604 (at most 71.605)
   goals die_height_um/min 142.02 (at least 142.02)
   goals die_height_um/max 142.02 (at most 142.02)
   mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   faults counter_sram_clock_stopped caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 20544 (24160920): pages counted through a ful
   faults counter_sram_clock_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 10626 (12497352): new page in a set of four 
   equiv ports the same port bits as the synthesised netlist
   equiv outputs 204 of 204 outputs proved equal to the synthesised netlist
   equiv registers 3415 of 3415 registers' next states proved equal to the synthesised netlist
   equiv clocks 3411 of 3411 registers' clocks and edges proved equal to the synthesised netlist
   equiv resets 3411 of 3411 registers' resets and sets proved equal to the synthesised netlist
   equiv macros 300 of 300 macro inputs proved equal to the synthesised netlist
   routing opens 0 of 20264 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts

Top of release 1.5 (``signoff run signoff/pme_lp.toml --release``)
------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_lp: 33 passed; not applicable: antenna
   slack setup/func/SS 0.088442 ns (at least 0), u_commit_control.commit_count[0]$_DFF_P_/QN to u_commit_control.commit_count[30]$_DFF_P_/D
   slack output_setup/func/SS 0.1397 ns (at least 0), copy_rst_n$_DFF_P_/QN to link_rsp_ready
   slack hold/func/SS 0.03156 ns (at least 0), u_staging_buffer.north_data[233]$_DFF_P_/QN to u_mbist_staging.bist_data$_DFF_P_/SI
   slack setup/func/FF 0.3356 ns (at least 0), link_req_ready to u_copy_engine.output_slot[1]$_DFFE_PP_/D
   slack output_setup/func/FF 0.38146 ns (at least 0), copy_rst_n$_DFF_P_/QN to link_rsp_ready
   slack hold/func/FF 0.010356 ns (at least 0), u_apb_regs.threshold[7]$_DFF_P_/QN to u_apb_regs.decay_interval[7]$_DFF_P_/SI
   ir drop/VDD 1.4087 % (at most 1.8), 9.86 mV at output619 (130.464, 1.89)
   ir drop/VSS 1.3896 % (at most 1.8), 9.73 mV at output468 (111.078, 294.84)
   clocks port_skew/func/SS/clk_core 0.023752 ns (at most 0.0588), u_copy_engine.response_tag[3]$_DFF_P_/CLK at 0.5416, mean 0.5179; 0 of 870 port regist
   clocks slew/func/TT 38.339 ps (at most 60), u_access_distributor.lane_page_tag[4]$_DFF_P_/CLK; 0 of 4609 pins over
   clocks port_skew/func/FF/clk_core 0.015004 ns (at most 0.0588), u_copy_engine.local_wr_line[2]$_DFF_P_/CLK at 0.2917, mean 0.2767; 0 of 870 port regis
   frozen outline 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   power annotated 100 % (at least 95), of 87822 pins
   power total 138.4 mW on the run test=virus, mode func, corner TT
   power period/clk_core the workload test=virus runs clk_core at 1.176 ns, and the mode func signs it off at 1.176 ns
   power period/pclk the workload test=virus runs pclk at 10 ns, and the mode func signs it off at 10 ns
   goals die_area_um2/min 71590 (at least 71232)
   goals die_area_um2/max 71590 (at most 71948)
   goals power_mw 138.43 (at most 162.2)
   goals die_width_um/min 241.7 (at least 241.7)
   goals die_width_um/max 241.7 (at most 241.7)
   goals die_height_um/min 296.19 (at least 296.19)
   goals die_height_um/max 296.19 (at most 296.19)
   levels pme_slice build/signoff/pme_slice_lp/report.json says PASS
   mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see build/signoff/pme_lp/mutants/mutants.csv
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   faults release_1_0_rtl caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e with fram
   faults hold_once_done_only caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e with 
   faults line_done_not_held caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e with f
   faults hold_while_busy_only caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 16857: BIST mid-copy: 64 lines of page 1282cc97e read, 112 
   faults frame_pop_not_held caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 16857: BIST mid-copy: 64 lines of page 1282cc97e read, 112 lo
   faults staging_sram_clock_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2260 (2658936): local write to frame 0000010
   faults staging_sram_clock_stopped caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2260 (2658936): local write to frame 00000100
   faults hold_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap notic
   faults copies_nothing caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap noti
   faults hold_always caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap notice 
   equiv ports the same port bits as the synthesised netlist
   equiv outputs 495 of 495 outputs proved equal to the synthesised netlist
   equiv registers 4617 of 4617 registers' next states proved equal to the synthesised netlist
   equiv clocks 4609 of 4609 registers' clocks and edges proved equal to the synthesised netlist
   equiv resets 4609 of 4609 registers' resets and sets proved equal to the synthesised netlist
   equiv macros 2824 of 2824 macro inputs proved equal to the synthesised netlist
   routing opens 0 of 25872 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts

Working checkout of release 1.6 (no release run)
================================================

Lines of the whole sign-off runs of release 1.6 in the working checkout, on the layouts of commit
6cfcbe8 (``eco/release_1.6.sha256``), without the release bars (``runs/pages_1.rst``).

Partition of release 1.6 (``signoff run signoff/pme_slice_4k.toml``)
--------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice_4k: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   routing opens 0 of 20649 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   power annotated 100 % (at least 95), of 85290 pins
   power total 23.7 mW on the run test=virus, mode func, corner TT
   ir drop/VDD 0.37057 % (at most 0.6), 2.59 mV at clkbuf_0_clk_core (87.534, 9.99)
   ir drop/VSS 0.20514 % (at most 0.6), 1.44 mV at g_bank[1].u_counter.read_valid$_DFF_P_ (56.781, 87.48)
   drc deck ran 258 rules; markers in /var/cache/pme/build/signoff/pme_slice_4k/drc/violations.txt
   slack setup/func/SS 0.1411 ns (at least 0), u_table.credits[2]$_DFF_P_/QN to u_table.next_line[0]$_DFF_P_/D
   slack hold/func/SS 0.062864 ns (at least 0), cfg_threshold[0] to threshold[0]$_DFF_P_/D
   slack setup/func/FF 0.29967 ns (at least 0), scan_in[3] to g_bank[0].u_counter.sram_write_data[123]$_DFFE_PP_/SI
   slack hold/func/FF 0.022051 ns (at least 0), g_bank[0].u_counter.sram_addr[4]$_DFFE_PP_/QN to g_bank[0].g_sram[0].u_sram.u_ram/addr_in[4]
   clocks port_skew/func/SS/clk_core 0.018982 ns (at most 0.0588), g_bank[0].u_counter.sram_write_data[123]$_DFFE_PP_/CLK at 0.2724, mean 0.2534; 0 of 379 port 
   clocks slew/func/TT 37.961 ps (at most 60), u_table.held_addr[6]$_DFFE_PP_/CLK; 0 of 3409 pins over
   clocks port_skew/func/TT/clk_core 0.01816 ns (at most 0.0588), g_bank[0].u_counter.sram_write_data[123]$_DFFE_PP_/CLK at 0.1989, mean 0.1808; 0 of 379 port r
   clocks port_skew/func/FF/clk_core 0.017623 ns (at most 0.0588), g_bank[0].u_counter.sram_write_data[123]$_DFFE_PP_/CLK at 0.1572, mean 0.1396; 0 of 379 port 
   goals die_width_um/min 88.776 (at least 88.775)
   goals die_width_um/max 88.776 (at most 88.776)
   goals die_height_um/min 176.58 (at least 176.58)
   goals die_height_um/max 176.58 (at most 176.58)
   faults counter_sram_clock_stopped caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 20544 (24160920): pages counted through a full queue
   faults counter_sram_clock_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 10626 (12497352): new page in a set of four countin

Top of release 1.6 (``signoff run signoff/pme_4k.toml --record``)
-----------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_4k: 31 passed; not applicable: frozen, antenna, record
   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see /var/cache/pme/build/signoff/pme_4k/mutants/mutants.csv
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   routing opens 0 of 26454 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   power annotated 100 % (at least 95), of 89021 pins
   power total 146.6 mW on the run test=virus, mode func, corner TT
   ir drop/VDD 1.2967 % (at most 1.8), 9.08 mV at u_staging_buffer.g_macro[1].u_staging_sram.u_sram (165.719, 338.832)
   ir drop/VSS 1.4817 % (at most 1.8), 10.4 mV at output469 (127.44, 363.96)
   drc deck ran 258 rules; markers in /var/cache/pme/build/signoff/pme_4k/drc/violations.txt
   slack setup/func/SS 0.036171 ns (at least 0), link_req_ready to u_copy_engine.output_slot[0]$_DFFE_PP_/D
   slack hold/func/SS 0.010753 ns (at least 0), scan_in[20] to u_apb_regs.u_draining_sync.stage1$_DFF_P_/SI
   slack setup/func/FF 0.32309 ns (at least 0), link_req_ready to u_copy_engine.output_slot[0]$_DFFE_PP_/D
   slack hold/func/FF 0.004319 ns (at least 0), scan_in[20] to u_apb_regs.u_draining_sync.stage1$_DFF_P_/SI
   clocks port_skew/func/SS/clk_core 0.028894 ns (at most 0.0588), u_copy_engine.response_tag[3]$_DFF_P_/CLK at 0.5056, mean 0.4767; 0 of 868 port registers ove
   clocks slew/func/TT 37.747 ps (at most 60), u_copy_engine.staged[38]$_SDFFE_PP0P_/CLK; 0 of 4609 pins over
   clocks port_skew/func/TT/clk_core 0.027393 ns (at most 0.0588), u_copy_engine.response_tag[3]$_DFF_P_/CLK at 0.3621, mean 0.3347; 0 of 868 port registers ove
   clocks port_skew/func/FF/clk_core 0.025841 ns (at most 0.0588), u_copy_engine.response_tag[3]$_DFF_P_/CLK at 0.2797, mean 0.2539; 0 of 868 port registers ove
   goals bench_access_rate_milli 2000 (at least 1980)
   goals bench_verdict_latency_cycles 6 (at most 7)
   goals bench_page_copy_cycles 128 (at most 128)
   goals bench_capacity_sample_pages 64 (at least 64)
   goals bench_capacity_sample_missed 0 (at most 0)
   goals die_width_um/min 274.21 (at least 274.21)
   goals die_width_um/max 274.21 (at most 274.21)
   goals die_height_um/min 365.31 (at least 365.31)
   goals die_height_um/max 365.31 (at most 365.31)
   faults hold_while_busy_only caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 17069: BIST mid-copy: 64 lines of page 0be5bd033 read, 112 local w
   faults frame_pop_not_held caught by bench:run/test=bist: BENCH FAIL, after: bench: cycle 17069: BIST mid-copy: 64 lines of page 0be5bd033 read, 112 local wri
   faults hold_once_done_only caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14525 (17082576): remap notice for page 0be5bd033 with frame 0
   faults staging_sram_clock_stopped caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2260 (2658936): local write to frame 00000100 line 0
   faults line_done_not_held caught by bench:run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 14525 (17082576): remap notice for page 0be5bd033 with frame 00
   faults release_1_0_rtl caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2399 (2822400): remap notice for page 06075641a, which is not i
   faults hold_always caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap notice for pag
   faults hold_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap notice for p
   faults staging_sram_clock_inverted caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2260 (2658936): local write to frame 00000100 line 
   faults copies_nothing caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 5543 (6519744): records past the threshold: no remap notice for 
   faults unshifted_fold caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2242 (2637768): link read of page 0d1dd5807 line 0 has tag 40, n
   faults holds_2048_pages caught by bench:run/test=latency: BENCH FAIL, after: BENCH ERROR cycle 2242 (2637768): link read of page 06075657a, which is not in t
