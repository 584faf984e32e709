RTL mends, first layout
=======================

Commit 3a6225f mends three faults that simulation against the specification found: the merge
arbiter's signed search index, ``tlm_tvalid``, ``tlm_tlast`` and ``apb_pready`` high at the first
edge after their reset asserts, and close changes of ``tod[63:7]`` that left the window sums wrong.
Both levels were laid out again from their synthesis in ``build`` on 14 flow threads, the partition
at commit 3a6225f and the top at commit 0467fe5 (the partition's flow inputs did not change in
between). The run did not reach a signed-off pair of layouts.

Partition
---------

The flow took 2 h 21 min to its abstract, 75 min of it in detailed routing, while the testbench
runs of the new tests shared the machine.

The ECO stage was refused, so the final database is the routed one without repairs::

    eco: repairs refused, the input is kept: 8 nets still at DRC markers after three rounds

Its repairs were 9 swaps of Vt for setup at SS and swaps for hold at FF, which change no wire, and
one clock net, ``clknet_3_3__leaf_clk_a_regs``, listed for a new route because two of its pins read
56.4 ps of slew at TT against the stage's 50 ps trigger (the specification's limit is 60 ps). The
rounds of that one net's route grew from 1 marker to 6, and the refusal took the swaps with it.

The partition's sign-off run (``signoff run signoff/mbd_part.toml -j 2 --record``, on three cores
of its own beside the top's flow) gave::

    FAIL  slack    fail setup/func/SS: -0.005956 ns (at least 0), rst_n to u_window.sum_packets[166]$_SDFFE_PP0P_/D;
                   23 of 15626 endpoints miss, by 0.03129 ns in all
    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL mbd_part (not signed off): 26 passed; failed: mutants, slack

.. list-table::
   :header-rows: 1

   * - figure, ``mbd_part``
     - run ``release_1_1``
     - this run
   * - cells after synthesis
     - 35,791
     - 35,588
   * - setup slack, func SS
     - +4.8 ps
     - -6.0 ps (the ECO's own estimate with its swaps: +8.8 ps)
   * - hold slack
     - +3.1 ps
     - +1.0 ps
   * - cell area
     - 6,110.6 um2
     - 6,087.7 um2
   * - wire length
     - 267,657 um
     - 262,141 um
   * - power
     - 22.29 mW
     - 22.28 mW

The setup miss lies on the synchronous clear of the window sums, from ``rst_n`` through a buffer of
fanout 104, and the first of the ECO's swaps (``wire900`` to SLVT) was on that path. The mutant
survivors are the five that the Serin-MBD verification notes list. Mutant 16's proof ended undecided
here, in a mutants-only run with the machine otherwise idle, and in the local CI run, so it now
stands as a tool row in ``signoff/pending``. The other 26 checks passed, the bench with the new tests among them.
``runs/signoff.csv`` keeps the figures of run ``release_1_1``, since this run has none for the top.

Top
---

The first start of the top's flow was stopped at its tree when the partition's first sign-off run,
which had started with the testbench before the new tests, was ended with its process group. The
second stopped after global routing, which read -2,138 ps on ``apb_pready``: a max delay to an output
port counts the port's output delay, so the 2 ns bound from the APB reset synchronizer left -2 ns
against the 4 ns APB budget. Commit 0467fe5 gives that path 6 ns, and the third start ran from the
floorplan, with global routing at 0 ps of setup WNS and -1.21 ps of hold before routing. That run
was stopped in detailed routing, to give the machine to the test runs, since the partition's layout
had already failed. Neither the top's sign-off nor the project's own checks, the views or the release
bars were run, so the top's drc tool row was not tried again.

Next
----

The partition's ECO must keep its swaps of Vt when the route of a clock net leaves markers, since
the swaps change no wire. The clock net is not needed for the 60 ps limit (56.4 ps). With the
partition's abstract changed, the top is laid out again on it, and both levels are signed off.
