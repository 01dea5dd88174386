Ring port repairs
=================

Release 2.2 mends three faults of the ring port of release 2.1 in one
layout change. The repairs need new logic in ``wmf_ring`` and new timing
in shift mode, so they did not fit on release 2.1's spare cells as a
metal-only change, and the top was laid out again from its RTL. Ports,
pins, pin order and outline stay release 2.0's.

Receiver armed during its own reply
-----------------------------------

``wmf_ring`` left its reply state on the edge that loads the reply's last
bit, but IDLE sees ``ring_in`` two flops late (the delay that matches the
ring reset synchronizer). With ``k`` the edge at which the master samples
the reply's start bit, the samples at ``k + 14`` to ``k + 16`` therefore
reached an armed receiver, and a single 1 there became the start bit of a
stray command that swallowed the next read. The reply state now ends at
a count of 19 instead of 16, so the first sample that IDLE judges is the
one at ``k + 17`` (02ee200). The reply's latency and the earliest start
are unchanged.

The ring run of the top bench reads ``REVISION`` with ``ring_in`` at 1 on
one of those three edges, then again with the start bit at ``k + 17`` and
``k + 20``, and listens for 32 edges after. On the RTL of release 2.1 all
six cases failed:

.. code-block:: text

   ERROR cycle 63641: ring_in 1 at reply edge k+14, next start at k+17: second REVISION read returned 003f, want 2100
   ERROR cycle 67524: ring_in 1 at reply edge k+15, next start at k+17: second REVISION read returned 000f, want 2100
   ERROR cycle 71437: ring_in 1 at reply edge k+16, next start at k+17: second REVISION read returned 0000, want 2100

With the repair they pass, and the interface note (Ring) now says that a
command that starts before the reply's last bit is lost and that its
later bits are taken as a new command.

Core reset between the acknowledge and the reply's load
-------------------------------------------------------

A core reset cleared the acknowledge while the ring side's synchronizer
still held it, so the ring side loaded the reply two edges later while
the core, out of reset and still seeing the request, executed the command
again and rewrote the reply (1920 for a ``LINE_WIDTH`` of 1000, and a
write executed twice). The reset now keeps a raised acknowledge while the
synchronized request is high. The reply data and the start gate follow
the acknowledge, so the reply stays put and the command is not executed
again. At power-up the request is low and the acknowledge clears.

``reset_core`` drops ``rst_n`` just after the edge on which the ring side
catches the acknowledge (``k - 4`` of a reference command), and 5 or 10
``clk`` cycles later, for 8 to 40 cycles, with a read of 1000 and a write
of 1000. On the RTL of release 2.1 it failed 13 trials:

.. code-block:: text

   ERROR cycle 59413: rst_n low 8 cycles from 0 cycles after the acknowledge's catch: LINE_WIDTH read returned 1920, want 1000
   ERROR cycle 61661: rst_n low 8 cycles from 0 cycles ...: LINE_WIDTH after the write of 1000: 0x02 reads 03e8, want 0780
   ERROR cycle 74405: rst_n low 25 cycles from 0 cycles ...: LINE_WIDTH after the write of 1000: 0x02 reads 03e8, want 0780

With each half of the RTL change applied alone, only its own test passed.
With both, every top run passes (development build of 02ee200):

.. code-block:: text

   PASS verilator_top_reset_core              6.0 s
   PASS verilator_top_ring                   17.4 s
   PASS poppy_top_reset_core                  2.0 s
   PASS poppy_top_ring                        2.9 s
   PASS xcheck_top                            0.7 s

We then went through every flop of the crossing against a reset of one
side only. This is reasoning on the RTL, backed by the runs above and by
``reset_ring`` and ``reset_both``, not a proof.

.. list-table::
   :header-rows: 1

   * - flop
     - core reset alone
     - ring reset alone
   * - ``request``
     - held, the ring domain goes on
     - cleared, the command is dropped unless the core has taken it
   * - ``command``
     - held while the request is high
     - changes no sooner than five ``ring_clk`` cycles after the request
       falls (reset of four, synchronizer, receiver), while the core can
       take it for two ``clk`` cycles after that, so it holds while
       ``clk`` is at least as fast as ``ring_clk``
   * - ``u_request_sync``
     - no reset, follows the request
     - no reset, falls two ``clk`` edges after the request
   * - ``acknowledge``
     - kept while the synchronized request is high (the repair)
     - falls once the synchronized request is low
   * - ``reply_data``
     - written only when executing, which waits for the acknowledge to
       fall, so held from the acknowledge's rise to the ring side's load
     - as for a core reset; the ring side loads nothing after its reset
   * - ``u_acknowledge_sync``
     - no reset, follows the acknowledge
     - no reset, a high acknowledge holds a new request back until it
       falls
   * - ``reply``, ``out_bit``, ``state``
     - ring side, unaffected
     - ``out_bit`` and ``state`` cleared, the reply is dropped

One weakness stands, found by this reasoning and not by a run: with a
``clk`` period above about 25 ns (two ``clk`` cycles longer than the five
``ring_clk`` cycles at 100 MHz), a ring reset a few
edges after a command's last bit and a new command started right after
the release can change ``command`` while the core still takes it. The
interface note's rules for a ring reset hold only with ``clk`` at least
as fast as ``ring_clk``, and the sign-off configuration's crossing
reason says so.

Shift mode's cross-clock hop
----------------------------

The top's constraints set the ring crossing's ``set_max_delay
-ignore_clock_latency`` bounds and hold false paths in every mode. In
shift, top chain 0 passes from its last ``clk`` flop through a lockup
latch into the ring's flops and ends at the reply shifter, which drives
``scan_out[0]``. Those hops were bounded to 10 ns with both trees
ignored, and their hold was never checked. The exceptions now apply
outside shift only (9a22373).

Lifting them in shift showed two kinds of miss on the routed top of
02ee200 (``signoff run --only slack``):

.. code-block:: text

   fail hold/shift/SS: -0.37779 ns (at least 0), u_ring.command[2]$_DFFE_PP_/QN to u_ring.core_command[2]$_DFFE_PP_/D; 26 of 9724 endpoints miss, by 9.643 ns in all
   fail output_hold/shift/SS: -0.25713 ns (at least 0), u_ring.reply[8]$_DFFE_PP_/QN to scan_out[0]; 1 of 39 endpoints miss, by 0.2571 ns in all

``ring_clk`` reaches its flops about 300 ps before ``clk`` reaches the
core's. The 26 endpoints are the functional D inputs of the crossing's
``clk`` flops (``core_command``, the request synchronizer's first
stage). Every scan flop takes SI with ``scan_en`` at 1, so in shift those
inputs capture nothing, and their hold from ``ring_clk`` is left out
there by a hold-only false path with that reason. Their setup stays
timed. ``scan_out[0]`` is launched on ``ring_clk``, and its budget in
shift now counts from ``ring_clk``.

With both (sign-off slack, constrained, exceptions and sdc checks, all
passing):

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1's constraints
     - release 2.2's constraints
   * - lockup latch to ``u_ring.u_ring_reset.stage1/SI``, shift, setup
       at SS
     - 9.843 ns against a 10 ns bound without clock latency
     - +4.397 ns
   * - the same hop, hold at SS
     - no row
     - +5.449 ns
   * - the same hop, hold at FF
     - no row
     - +5.255 ns
   * - ``scan_out[0]``, output hold at SS and FF
     - no row
     - +0.146 ns, +0.066 ns
   * - constrained check's note
     - "timed by set_max_delay alone, with no port budget: rst_n,
       scan_out[0]"
     - "... rst_n"
   * - excepted endpoints
     - 192
     - 128

The integration notes (Test) state that the tester drives ``clk`` and
``ring_clk`` in phase during shift.
