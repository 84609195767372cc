Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has the case that failed, the
fix now in the plan, and the test or run that covers it. A second review of
the plan added the R2 cases, and a review of the release 1.2 power recovery
added DR11 to DR14. Test names are runs of the top-level testbench
(``+test=NAME``), unit benches are under ``tests/unit``, and flow runs are in
``runs/``.

========  ========  ==========================================  ===============================================  ==========================================
Id        Severity  Failing case                                Fix                                              Covered by
========  ========  ==========================================  ===============================================  ==========================================
DR1       high      The north macro row needs 2,005.6 um and    North row ``u_cor_hist`` and ``u_slot0``, south  floorplan generator's row check, flow runs
                    the south row 2,065.6 um against a core of  row ``u_pfb_dl``, ``u_fft_buf``, ``u_cor_st``
                    about 2,004 um.                             with port channels, interior group ``u_slot1``,
                                                                ``u_slot2``, ``u_surv``.
DR2       high      With back-to-back bursts, burst j+2 writes  Each reuse of a survivor half reverses its       ``tests/unit/det``, ``workload``
                    survivor word t while the traceback of      address direction.
                    burst j still needs it.
DR3       high      detect_cycles counted idle time between     The detector counts only cycles that step a      ``workload`` (FIGURE detect_cycles)
                    arrivals (about 144,000 with a 24-bit       burst or in which a complete burst waits.
                    spread).
DR4       high      Frame boundaries fall at offsets 0, 21 and  One shared resampler phase, and release of       ``workload`` (FIGURE
                    11 of the slot markers, so latency moved    instant j at input count floor(125j/6) + 160,    stamp_latency_spread_ns)
                    by about 13 us from slot to slot.           exactly D = 384 samples after its time.
DR5       high      Peak frames carry 128 resampled samples,    At most 16 cycles per resampled sample, port     ``tests/unit/corr``, ``workload``
                    2,560 cycles at 20 each.                    loads budgeted on the peak frame.
DR6       high      With ``rpt_ready`` low for long, the slot   The detector and the queue drop bursts whose     ``stall``
                    ring overwrites waiting bursts.             samples are overwritten and count them. The
                                                                interface gives 100 bit periods (5.2 ms).
DR7       medium    A reset of one domain alone leaves the two  Both copies agree after either reset. The ring   ``resets``, ``tests/unit/ctl``
                    configuration copies different.             resends its held configuration, and the ring
                                                                reset clears the compute copy through a
                                                                separate synchronizer.
DR8       medium    SRAM state is read before it is written,    A sweep after every reset and after BIST. BIST   ``resets``, ``traffic``, gate-level
                    and BIST is entered with a functional port  enters with every functional enable low.         simulation from random memory contents
                    active.
DR9       low       The plan misstated the cell ceiling.        No change to the limit. NSTATES is set from the  first synthesis, README
                                                                first synthesis.
DR10      medium    The scale of the 4-bit sample was open.     A full-deviation bit reads near plus or minus    ``tests/unit/det``, model tests
                                                                6. Round half up, saturate at -8 and +7.
R2-1      high      A 64-entry queue filled at sync time drops  Descriptors enter the queue when their burst is  ``stall``
                    bursts after 0.8 ms of back-pressure.       complete, so the 64 bursts of one slot never
                                                                meet those of the next. 64 entries hold every
                                                                burst up to the slot buffer's limit.
R2-2      high      The tail of the previous burst contains     The search accepts a sync that ends between      ``noise``, model tests
                    the sync sequence and ends at bit 10 of     bits 36 and 64 of the slot only.
                    the next slot.
R2-3      high      Descriptors queued before a memory test     After the test the pipeline restarts as after    ``traffic``
                    produce false reports after it.             ``rst_n``. A report already on the port is
                                                                completed first.
R2-4      high      Windows that close together expose a        The workload has a slot whose 64 windows close   ``workload``
                    detector that waits for each traceback.     at the same instant, and the figures are the
                                                                worst over all slots.
R2-5      medium    An asynchronous ring reset changes held     The handshake data registers have no reset. The  ``resets``, ``tests/unit/ctl``
                    data while the compute side copies it.      copies are reloaded and sent only after the
                                                                minimum length of the reset.
DR11      high      Gating the queue head ``desc_data`` would   Banks that launch or capture a path with under   setup goal of at least +0.2 ns at slow in
                    delay the launch of release 1.1's worst     1.0 ns of setup slack at slow in release 1.1     the sign-off configuration, release run
                    path (+0.606 ns, into the ``GATE`` pin of   stay ungated, ``desc_data`` and ``ring_wptr``
                    ``u_cg_det``) by about 0.43 ns.             among them.
DR12      medium    A gate hung on the tree like a flop trails  Each gate's lateness is reported after the tree  spread limit of ``make clock-report-final``
                    the register mean by at least 0.39 ns, and  and balanced by the step after it. Port          (0.35 ns, with ``clock-report-final-bad``),
                    gated port registers cannot be pulled back  registers and banks enabled from a port stay     sign-off's port skew
                    within the port skew limit.                 ungated.
DR13      medium    An entry's 41 flops spread over about       The queue is placed as an array of entry tiles   ``make clock-tree-report`` after the tree
                    600 um, so each entry gate needs a subtree  with each gate in its tile before global         (stages, subtree delay and lateness per
                    of about five stages.                       placement (``flow/scripts/queue_array.tcl``).    gate)
DR14      medium    The power targets left out the flop clock   Clock group at most 17 mW and total at most      ``clock_power_mw`` and ``power_mw`` goals,
                    power that gating saves, so 20 mW did not   47 mW, sequential group reported, baseline       run B1, release run
                    test the tree.                              measured on release 1.1 (run B1).
========  ========  ==========================================  ===============================================  ==========================================
