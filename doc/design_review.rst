.. ============================================================================
.. design_review.rst : failing cases of the plan and their fixes
.. ============================================================================

=============================
Aladfar-ACQ design review
=============================

1 Method
========

The plan was checked by working concrete cases through it step by step:
ordinary traffic, limits, errors, resets and rate changes, the areas and pin
counts of the floorplan, and the timing, clock and power budgets, each
recomputed. A fault is listed only when a case shows it. Cases R1 to R13
were found in the first plan, and cases C1 to C6 in the plan after those
fixes. Every fix is part of the *Aladfar-ACQ design specification* and the
*Aladfar-ACQ interface specification*.

Case C7 was found by the filter model's variance sweep after the RTL was
frozen. Its fix changes the filter arithmetic and the RTL, and it has the
review that a change of architecture gets: the written case, the
derivation in the *Aladfar-ACQ port filter* specification (sections 3.2,
5.4 and 6.1) and the checks that cover it. The schedule did not change
(slot 46 of 48 cycles at ``N_MUL`` 7).

A serious case gives a wrong seed or saved state in ordinary traffic, or
misses a limit of the specification. A moderate case does so only under
particular traffic, or breaks a budget that the floorplan or the schedule
can absorb. A minor case has a local fix.

2 Cases
=======

The cases, their fixes and the runs that cover them are listed in the
following table. Testbench runs are those of the top-level testbench, which
the release sign-off runs S8 and S9 run in their bench check, and the unit
benches run in ``make ci``. The last column gives the result of the cover at
the release commit, with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Run
   * - R1
     - Strict sequential scalar updates put ``P h'``, the innovation
       variance, its reciprocal, the gain and the covariance in series for
       each measurement. An update takes 55 to 105 cycles and the seed 900
       to 1,700, and more multipliers barely help.
     - serious
     - ``G = P H'`` and ``C = H G + R`` are formed once a symbol, the four
       scalar steps run on ``C`` and ``G``, and ``x`` and ``P`` are updated
       once. Operator latencies are stated, the schedule is written in the
       model first, and ``N_MUL`` is the smallest of 6 to 8 that fits 48
       cycles.
     - filter model's schedule check, ``+test=workload``, ``+test=lanes``
     - passes: slot 46 of 48, seed latency 752
   * - R2
     - With ONUs A, B, A on one port at the shortest grant, A's first
       write-back is still in flight when the third INIT is formed. That
       burst starts from B's posterior and writes it to A. With A, A and
       the first aborted, the second starts from a half-updated register
       file.
     - serious
     - An INIT is chained only to the port's immediately preceding INIT and
       carries the SRAM prior with two sets of increments. The port takes
       its rounded posterior with the chain set, or the SRAM prior with the
       SRAM set after ABORT or NO_BURST.
       Otherwise the SRAM read waits for the write-back.
     - ``+test=sequences``
     - passes
   * - R3
     - An ONU is silent at its grant. Its armed INIT takes the next ONU's
       marker, the result is written to the silent ONU, and every later
       burst of the port is credited one ONU late. A late descriptor does
       the same.
     - serious
     - The time count reaches each port Gray-coded, an INIT names its grant
       start, and a marker is taken only inside the window. An expired INIT
       ends in NO_BURST, and every INIT ends in exactly one response.
     - ``+test=silent_late``
     - passes
   * - R4
     - After an odd number of messages both mailbox toggles are 1. A port
       reset clears only the port side, the toggles differ after release
       and a stale INIT is armed again. A core reset alone leaves armed
       INITs whose write-backs land during the SRAM clear.
     - serious
     - Each reset clears both halves of every mailbox that it touches and
       the queued and armed work on the other side. Credits stay at zero
       until both resets are released. Minimum lengths are 32 ``clk_core``
       and 16 ``clk_rx_l`` cycles.
     - ``+test=reset_core``, ``+test=reset_port``, ``+test=reset_both``,
       unit bench of the partition
     - passes, seeds 1 to 6
   * - R5
     - Eight descriptors for port 0 and then one for port 5 hold
       ``s_axis_tready`` low for up to 1,568 cycles, and port 5 misses its
       marker.
     - moderate
     - Descriptors come in grant-start order with at most four outstanding
       for a port. ``axis_rx`` drops a descriptor for a full queue, reports
       DROP_FULL and never stalls.
     - ``+test=overflow``
     - passes
   * - R6
     - Clearing 256 words took about 261 cycles, more than the 256-cycle
       lead, and earlier reads saw power-up contents. A sweep's read and
       write could straddle a write-back and erase it. The unit of the
       timestamp was not defined.
     - moderate
     - The SRAMs are cleared in parallel behind a clear pointer, and reads
       above it return a word that is not valid at once. The sweep skips
       entries in flight and owns its macro from read to write. A 24-bit
       time count in 16-cycle units gives the last-seen field.
     - ``+test=clear_sweep``, unit bench of the top
     - passes
   * - R7
     - A 50 MHz offset is 0.0123 rad a symbol at high rate and 0.0246 at
       low rate, so a prior carried across a rate change is 0.79 rad wrong
       per 64-symbol step.
     - moderate
     - The frequency is saved per high-rate symbol and scaled by the port at
       low rate. The offset range is stated.
     - ``+test=rate_change``
     - passes
   * - R8
     - The frequency variance falls about 45,000 times (15.4 bits) from the
       default prior to a converged posterior. An 18-bit fixed format
       rounds it to zero or below, and a linear 10-bit field stores zero.
     - moderate
     - The saved diagonal is 10-bit floating point, and the filter's format
       is chosen in the model to keep every variance positive. The scale
       step and the reciprocal of case C7 complete this.
     - filter model's variance sweep, ``+test=workload``
     - passes (see C7)
   * - R9
     - Single-transfer INIT and response buses of four ports and two SRAM
       buses put 1,600 to 1,700 wires across the spine centre, against
       about 1,820 M4 and M6 tracks.
     - moderate
     - Request and response channels are 32 bits wide with messages of
       several beats, assembled on the partition's core side.
     - first global route of the top
     - spine centre uses 19.6% of its M4 and M6 tracks (run T4); the top
       of T17 routes with no overflow and no router violation, and the
       sign-off's routing check passes (S9)
   * - R10
     - The rate was compared only when a filter finished. An INIT that
       reached an idle port never switched the mux, and a switch started at
       the last update launched the seed on the new clock.
     - moderate
     - The rate is compared when an INIT reaches an idle port and after the
       seed and response of a burst have left.
     - ``+test=rate_change``
     - passes (S9); no rate mux phase under 470 ps, 471.0 ps at every
       mux (``make rate-change``)
   * - R11
     - Two 16.72 x 84 um macros do not stack in a 157 um die. Side by side
       with both pin edges facing east, the outer one's pins face the inner
       one's back, with about 6 um left for its bus and both ``ram_port``
       columns.
     - moderate
     - The outer SRAM stands at the die edge and the inner one is mirrored,
       with both pin edges facing a shared 12 um channel that holds both
       ``ram_port`` units. The buses leave over the macros on M5 to M7.
     - floorplan check script, first global route of the top
     - floorplan check passes (P12); the channel mouths overflowed in T4
       and were cleared in T5; the top of T17 routes with no overflow
       (S9)
   * - R12
     - 585 north pins at two M5 tracks need 56.2 um of the 60 um edge, and
       the stock M5 straps block about 250 of its 1,250 tracks. The first
       pin list also put a port reset on the north edge.
     - moderate
     - Port resets are on the south edge. Partition straps keep the north
       tracks free, or the pins alternate between M3 and M5. The marker is
       ``rx_sob`` with its lane.
     - floorplan check script, partition's IR drop, ``+test=lanes``
     - floorplan check passes (P12); the partition's static drop is 0.33%
       (S8); ``+test=lanes`` passes (S9)
   * - R13
     - A clock gate opened from a registered ``rx_sob`` closes the input
       register in the marked cycle itself, so symbol 0 is lost.
     - minor
     - The gate opens when an INIT is armed and closes after symbol 960.
     - ``+test=lanes``, unit bench of the partition
     - passes, every lane
   * - C1
     - After ``rst_core_n`` the top restarts with no in-flight records while
       a port filter still runs. Its DONE retires against the first new
       INIT of that port and writes one ONU's posterior to another's entry.
     - serious
     - ``rst_core_n`` suppresses the running burst's response, and its seed
       still leaves. Responses carry the 2-bit tag of their INIT and retire
       only against the oldest in-flight record with that tag.
     - ``+test=reset_core``, unit bench of the top
     - passes
   * - C2
     - An asynchronously asserted reset clears registers that feed logic
       still running in another domain. A reset of port 3 can change an
       SRAM write address of the shared state engine, and ``rst_core_n`` can
       remove the armed INIT that enables a live port's input clock gate.
     - serious
     - A reset that reaches another domain is synchronized there in
       assertion and release and acts as a synchronous clear. Functional
       registers use synchronous clears.
     - ``+test=reset_core``, ``+test=reset_port``, ``+test=reset_both``,
       unit bench of the partition
     - passes
   * - C3
     - ONU A runs three bursts on one port and the second is aborted. The
       third INIT is chained to the second and falls back to its SRAM word,
       which was read before the first write-back retired and misses that
       result.
     - serious
     - The SRAM word of a chained INIT is read only after every earlier
       write-back to that entry has retired.
     - ``+test=sequences``, unit bench of the top
     - passes
   * - C4
     - A port's last burst was for ONU A, and its next INIT is for A 252.7 ms
       later. The chain rule takes the port's own posterior, and because
       the 24-bit time count has wrapped in between, nothing shows that it
       is past the age limit.
     - moderate
     - The chain flag is set only while the preceding INIT's response has
       not retired. Otherwise the SRAM entry, its valid bit and the gap rule
       apply.
     - ``+test=clear_sweep``, unit bench of the top
     - passes
   * - C5
     - With ``m_axis_tready`` held low the 16-entry status queue fills, and
       the fate of the next report was not defined. Had retirement waited
       for room, write-backs and ports would stall behind the MAC.
     - moderate
     - Retirement and write-back never wait for status. A full queue
       discards the report and counts it, and a LOST report with the count
       is queued when room returns.
     - ``+test=overflow``, unit bench of the top
     - passes
   * - C6
     - A port reset in the middle of a message leaves the two ends of the
       request channel at different beats, so the next message is read from
       the wrong beat.
     - serious
     - ``pN_rst_n`` clears port N's spine stages and the beat state at both
       ends of both channels. The channels restart at a message boundary
       when the credits return.
     - ``+test=reset_port``, unit benches of the partition and the top
     - passes
   * - C7
     - In the variance sweep two repeat bursts of 1,200 took a covariance
       diagonal to -55,258 and -18 before the floor. In the first the scale
       step reached 6 because its rule read only the posterior diagonal.
       There the phase noise ``Qp`` is 65,536 an update, the time-updated
       phase word reaches 121,263 and the covariance sums that G reads
       saturate, so G no longer matches the covariance. In the second one
       update removes all but 47 of a variance of 49,152, and the
       reciprocal, taken at the middle of each bin, overestimates ``1/c``
       by up to 0.2 % and removes 0.13 % too much. The same overestimate
       left the first burst's covariance indefinite from its first update.
     - serious
     - A step is taken only while every diagonal word of the time update at
       the present step, the phase word with its frequency terms, is below
       2^13. The words after a step are then below 2^15 and the sums below
       2^16, and every process-noise constant stays below 2^15, which also
       limits the scale step of a prior load. The reciprocal table is taken
       at the top of each bin and rounded down, and its shift truncates, so
       that a scalar step is the exact one for a slightly larger noise.
     - filter model's variance sweep with its range check, unit benches of
       the datapath and the core (scale-step limits), ``+test=workload``
     - passes: 0 of 2,001 bursts below zero or at a range limit

3 ECO 1
=======

ECO 1 (release 1.1) changes the top so that a port whose clock stops no
longer holds the other ports or the MAC interface, and gives the filter's
measurement noise ``cfg_r`` a floor of 737. Its plan was reviewed before
its RTL was written, with the requirements, the interface specification and
the plan as the only inputs. The cases worked were a port clock stopped in
each state of the request and response channels, at and after
``pN_rst_n`` and ``rst_core_n``, during SET_FILTER and SET_TIME, the clock
returning with and without a reset, two ports stopped, the credit round
trip at the low rate, and SET_FILTER with R of 0, 64, 736, 737 and
262,143. The faults found are listed in the following table, with E9,
which the ECO's first layout showed, and E10, which the ECO's testbench
showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Run
   * - E1
     - A burst running at ``rst_core_n`` runs to its end. After the reset
       the top sends two INITs, and the second waits in the port's message
       buffer until that burst ends, up to about 750 port cycles. A
       48-cycle credit timeout then takes a running port as stopped.
     - serious
     - Only a CFG's credit wait is timed, since a port takes a CFG at once.
       A stop behind an INIT is found from an overdue response (E4).
     - ``+test=reset_core``, ``+test=reset_both``
     - passes (S12)
   * - E2
     - The single INIT register is held by a stopped port until the stop is
       found, and ports stopped at different times hold it one after
       another, so a healthy port's INIT can miss its window.
     - moderate
     - A port is dispatched only while the top holds its request credit and
       owes it no CFG, so an INIT never waits in the top for a stopped port.
     - ``+test=port_stop``
     - passes (S12)
   * - E3
     - The stop state and its counters had no reset in the plan, so a port
       could come up stopped.
     - moderate
     - Both are cleared by ``rst_core_n``, and the stop state also by the
       port's own reset.
     - four-state run of the ECO's RTL (``make eco1-own``)
     - passes (R7)
   * - E4
     - A stop that the top does not notice keeps that port's descriptors
       outstanding for ever, which by the MAC's own rule also holds back
       SET_FILTER and SET_INFLATION. The chip gets no sign of a stop, and
       PORT_STATUS of a stopped port reads 00 on ports 0, 1, 6 and 7 but
       keeps its last value on ports 2 to 5.
     - moderate
     - A port whose oldest record stays unanswered for 4,096 to 6,144
       cycles after the time count has left the record's grant block is
       taken as stopped (E10). PORT_STATUS reads 00 for every port that is
       off, and a DROP_RESET without a port reset is the sign of a stop.
     - ``+test=port_stop``
     - passes (S12)
   * - E5
     - A clock that returns before ``pN_rst_n`` lets the port run INITs
       whose descriptors were already reported.
     - minor
     - None in the logic. The interface specification (section 2.1)
       requires ``pN_rst_n`` after the clock returns.
     - ``+test=port_stop`` applies the reset
     - passes (S12)
   * - E6
     - The interface specification did not give the CLAMPED code, the floor,
       DROP_RESET for a stopped port or the recovery rule, and still said
       that a message never waits long in the port.
     - minor
     - Sections 2.1, 6.1, 6.2 and 8.1 were updated.
     - none
     - none
   * - E7
     - While a stop goes unnoticed, the age sweep skips that port's entries,
       and an old entry can look fresh after about 252 ms.
     - minor
     - Fixed by E4, which ends the stop's records within about 10,000
       cycles of their grant start.
     - ``+test=port_stop``
     - passes (S12)
   * - E8
     - The planned tests missed E1 to E3, R of 262,143 and malformed
       SET_FILTERs.
     - minor
     - The floor run sends R of 0, 64, 736, 737 and 262,143 and two
       malformed SET_FILTERs; E1 to E3 are covered as listed.
     - ``+test=filter_floor``
     - passes (S12)
   * - E9
     - The overdue check read the oldest record of the scanned port through
       an 8-way mux into a 13-bit subtraction and the stop register in one
       cycle. The ECO's first layout missed setup by 706 ps on that path.
     - moderate
     - The record and its port are registered first, so the check takes a
       cycle more.
     - whole sign-off run of the ECO
     - slack passes (S12)
   * - E10
     - The first overdue rule took a port as stopped once the time count was
       two grant blocks past its oldest record. The bench's existing runs
       move the time count forward with SET_TIME while INITs are armed, and
       that rule took their healthy ports as stopped.
     - serious
     - A record is due once the time count leaves its grant block, and the
       port is taken as stopped only if it stays unanswered over three
       ticks of 2,048 cycles. A live port answers a due record within about
       1,800 cycles, or at once with NO_BURST after such a SET_TIME.
     - ``+test=rate_change``, ``+test=clear_sweep``, ``+test=silent_late``,
       ``+test=port_stop``
     - passes (S12)
