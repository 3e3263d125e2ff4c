Clock gating of the top (release 1.4)
=====================================

The power changes of the top are carried as patches on the overflow change's copy. ``make power-sources`` copies ``build/metal/src`` to ``build/power/src`` and applies ``rtl.patch`` first, then every other patch in this folder in name order, under the same rules as the other patch folders. The slices, the testbench and ``tests/cases`` are not touched, and the new top takes the base-layer slice (run R1) as it stands.

Every new clock gate is a ``clock_gate`` wrapper, so ``scan_en`` opens it in scan shift. No port of ``tdc_readout`` changes. Internal modules that gain a gate also gain a ``scan_en`` input.

==================================  ===========================  ==================================================================
Patch                               Module                       Change
==================================  ===========================  ==================================================================
``rtl.patch``                       ``sram_512x32``              One gate for each SRAM port. Port 1 is clocked with a read, port 0
                                                                 with a write and in the cycle after it (``previous_write``)
``c2_bank_data.patch``              ``bank_engine``              ``capture_word``, the newest and older history words and
                                                                 ``drain_data`` each behind a gate of their own
``c3_stream_entries.patch``         ``stream_buffer``            One gate for each of the 16 entries, open when a push writes it
``c4_response_entries.patch``       ``response_queue``           Address and value of each entry behind their own gates
``c5_drain_merge.patch``            ``bank_return_bus``          A column's merge data loads only with a drain word
``c6_pipelines.patch``              ``control_pipeline``,        Address and data of a control stage load only with an access,
                                    ``response_pipeline``        response data only with a valid response
``c7_port0_held_reads.patch``       ``sram_512x32``,             Port 0 takes an idle edge only in reset and for a read of a
                                    ``bank_engine``              held write, in place of the edge after every write
``c8_older_valid.patch``            ``bank_engine``              ``older_valid`` leaves the bank gate's enable and the design
``c9_free_registers.patch``         command, control, drain,     Registers left on the free clock that load only with a command,
                                    stream and bank units        a frame, a stream word, an update or a drain read
``d1_port_closing_edges.patch``     ``sram_512x32``              Each port takes one more edge after every access and through
                                                                 reset, so that it parks with its select high (PW-4)
==================================  ===========================  ==================================================================

The gated registers hold wherever the released design loaded a value that no consumer reads. The reasons, the saving expected of each patch and the review are in the readout plan, section "Power on the workload", and in the design review, items PW-1 to PW-5.

Note that in a capture cycle of a scan test (``scan_en`` low) the gated groups hold rather than capture, so test patterns must come from the new netlist.

Each SRAM port is clocked at every access, at the edge after it and at every edge in reset, so that its input registers park with the select high (``csb0`` or ``csb1``). The kit macro's word line follows the registered select while the port clock is low (PW-4), and a port stopped right after an access would keep its row selected. The edge after a write also clears port 0's registered write before port 1 can read that address, so the simulation model of the SRAM does not see the collision of PW-3. We count the closing edges as the edges without an access that follow one. On the bench's workload run the eight banks take:

====  ===============  =============  ==============
Port  Access edges     Closing edges  Edges in reset
====  ===============  =============  ==============
0     14,848 writes    3,724          48
1     10,752 reads     3,716          48
====  ===============  =============  ==============

The checks start after six edges of the top's reset, so earlier reset edges are not counted. Outside reset port 0 is back to the 18,572 edges that it took before c7.

``checks/`` holds assertions on the new enables. They are bound into the design by the file list of ``designs/tdc_readout_power_checks.json``, and ``make power-checks`` runs the sign-off's bench with them.
