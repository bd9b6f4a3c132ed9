Sign-off reports
================

Lines of the release run's reports (``runs/release_1.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6d89dc2, on the layouts of commit
90a19c8. Every check not listed as not applicable passed at both levels.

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
   clocks port_skew/func/SS/clk_core 0.012442 ns (at most 0.0588), u_table.g_entry[7].tag_q[4]$_DFF_P_/CLK at 0.2601, mean 0.2476; 0 of 380 port re
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme_slice/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 20044 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M6
   routing top_supply_layer 0 nets above M6

Top (``signoff run signoff/pme.toml --release``)
------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   slack setup/func/SS 0.1426 ns (at least 0), u_copy_engine.response_tag[6]$_DFF_P_/QN to u_staging_buffer.g_band[1].u_wd_gate.u_icg
   slack output_setup/func/SS 0.13008 ns (at least 0), u_commit_control.remap_valid$_DFFE_PP_/QN to remap_valid
   slack hold/func/SS 0.02696 ns (at least 0), u_staging_buffer.north_data[74]$_DFF_P_/QN to u_copy_engine.output_page[41]$_DFFE_PP_
   slack hold/func/FF 0.005077 ns (at least 0), link_rsp_data[218] to u_copy_engine.response_data[218]$_DFF_P_/D
   ir drop/VDD 1.6334 % (at most 1.8), 11.4 mV at output559 (130.464, 2.43)
   ir drop/VSS 1.536 % (at most 1.8), 10.8 mV at input360 (118.287, 294.84)
   power total 171.4 mW on the run test=virus, mode func, corner TT
   clocks port_skew/func/SS/clk_core 0.032428 ns (at most 0.0588), u_copy_engine.response_tag[5]$_DFF_P_/CLK at 0.4821, mean 0.4497; 0 of 870 port
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells 0 cells differ between the GDS and the database
   drc deck ran 258 rules; markers in build/signoff/pme/drc/violations.txt
   routing inside 0 signal nets have a wire or pin wholly outside the die
   routing opens 0 of 24857 signal nets open
   routing rules 0 violations
   routing shorts 0 shorts
   routing top_layer 0 nets above M7
   routing top_supply_layer 0 nets above M9
