.. ============================================================================
.. sweep-1.rst  Four failing seeds of the seed sweep
.. ============================================================================

=============================================
Run sweep-1: four failing seeds of the sweep
=============================================

1. Run
======

sweep-1 is ``make bench-sweep SWEEP_JOBS=4`` on commit 4ae6638, the release
1.1 RTL. It builds the testbench once at 8 tracker entries and runs
``random`` and ``stress`` at seeds 1 to 200 each, four runs at a time. Of
the 400 runs, 396 passed and four failed, none of them listed in
``signoff/pending``:

.. code-block:: text

   stress_30    FAIL RspIWb with no writeback of line 000000cc09 open
   stress_35    FAIL Cmp_Fwd answered RspCnflt, state M gives RspI
   stress_64    FAIL DataC_M for line 000000e809 that the slice cannot hold in M
   stress_89    FAIL id 199 answered before its data and completion arrived
   bench-sweep: 400 runs, 396 passed, 0 listed, 4 failed

Each failing run was repeated alone on the sweep's binary with
``+test=stress +seed=N +period_ns=0.769 +verbose``, which adds the
testbench's message trace. A monitor in a scratch copy of the RTL, outside
the repository, printed the pipeline stages, the HOM and DRS pushes, the
tracker entries and the ring-port handshakes in every cycle, and a print in
a scratch copy of the reference model showed how it paired each snoop
answer. The cycles below are those of the testbench's error lines.

The table gives each failure with its class and the place of the fault.
Classes A to E are those of run trial-hits, whose record is on branch
``trial``, and classes F to H are new.

====  =============  =====  =================================================
Seed  First error    Class  Fault
====  =============  =====  =================================================
30    4225           F      Design. A converted writeback answers a snoop
                            RspIWb before its WbMtoI is formed
35    4767           B      Locked reference model. A Cmp_Fwd answer RspIWb
                            is paired with a queued snoop
64    3143           G      Locked reference model. DataC_M of a Cmp_Fwd
                            answer leaves ahead of its RspFwdI
89    6235           H      Locked reference model. A miss is bound to an
                            older read that hit and whose response is out
====  =============  =====  =================================================

2. Stress seed 30: RspIWb ahead of its WbMtoI
=============================================

The slice is socket 2. Entry 5 holds an ``RD`` miss of line ``cc09``,
installed in M from a forward. No HOM flit left the link from 3843 to 4021
and from 4037 to 4222, so HOM flits waited in the transmit queue and left in
the order in which they were pushed. The table follows the line.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
3557   DataC_M from socket 1 for entry 5, and Cmp with ``force_ack`` at 3835
3841   Entry 5 pushes AckCnflt, which leaves at 4022
3855   SnpInvItoE of socket 0, ``rtid`` 55, sampled. It waits in the snoop
       queue for HOM room
3861   The fill of ``cc09`` in M starts
4030   Cmp_FwdInvItoE naming socket 0, ``rtid`` 55, sampled. It reaches
       entry 5 at 4032, which becomes a writeback at the end of that cycle
       (``converted`` and ``writeback`` set, ``request_done`` cleared)
4032   The snoop of ``rtid`` 55 is in A0
4033   In A1 the snoop matches entry 5, which counts as a writeback entry
       (``match_writeback``) and not as forwarding
4034   In A2 the snoop is answered RspIWb
4035   The snoop's RspIWb is pushed on HOM port 0 and the entry's WbMtoI on
       port 1 in the same cycle, so the RspIWb is ahead
4037   Entry 5 pushes its own RspIWb, the answer to the Cmp_Fwd message
4225   RspIWb on the link, ``ERROR 4225: RspIWb with no writeback of line
       000000cc09 open``
4229   WbMtoI on the link, and the second RspIWb at 4230
=====  ======================================================================

The home relies on WbMtoI preceding RspIWb on the slice's HOM channel
(specification, section 6.6, rule 4), and the interface datasheet, section
6.6, sends WbMtoI before any snoop response that names the line. Section 6.5
of the datasheet applies this to an entry that installed M and gets
Cmp_FwdInvItoE. The home received a RspIWb while no writeback of the slice
was open, so it had no WbIData to wait for. The model's error is right in
this seed, and so is its pairing, because the first RspIWb is the snoop's.

The fault is line 523 of ``rtl/ca_tracker_entry.sv``:

.. code-block:: systemverilog

   assign forwarding  = valid && forward_in && !writeback;

A converted entry sets ``writeback`` in the cycle in which it takes
Cmp_FwdInvItoE. A snoop that matches it from then on gets
``match_writeback`` (``rtl/ca_tracker.sv``, line 853) and is answered
RspIWb at once, while the entry's WbMtoI is pushed only when the HOM port
serves it, which can be many cycles later. The same line is in release 1.0
(a4c29b2). The smallest fix holds such a snoop until the entry's state
update has been written, as rule 5 of the specification, section 5.3, holds
a snoop that meets an entry answering a Cmp_Fwd message:

.. code-block:: systemverilog

   assign forwarding  = valid && forward_in && (!writeback || converted && !update_seen);

The state update starts only after the entry's RspIWb, which follows its
WbMtoI, so the held snoop is answered behind both. The hold ends at the
same update as the way lock of class C.

3. Stress seed 35: RspIWb paired with a queued snoop
====================================================

The slice is socket 3. Entry 4 installed line ``e009`` in M, sent AckCnflt
at 4116 and took Cmp_FwdInvItoE naming socket 0, ``rtid`` 50, at 4127. It
became a writeback, pushed WbMtoI at 4131 and its RspIWb at 4271, and both
left at 4472 and 4473. The peer SnpInvItoE of that request was sampled only
at 4321, after the RspIWb had been formed, and waited for HOM room. Entry 4
ended at its Cmp at 4680. The ring ``RD_OWN`` of ``e009``, parked in a retry
place, then allocated entry 0 at 4699. The snoop matched that miss in A1 at
4705 and was answered RspCnflt, which left at 4767.

Both answers follow the interface datasheet: RspIWb after WbMtoI for a
Cmp_FwdInvItoE that finds M (sections 6.5 and 6.7), and RspCnflt for a snoop
that meets a miss entry that has not captured its data and completion
(section 6.7). The reference model pairs an answer with a Cmp_Fwd record
only when ``snoop_table`` gives the answer's opcode
(``tb/ca_ref_model.sv``, lines 1627 to 1644), and ``snoop_table`` gives
RspI for SnpInvItoE in M. The print in the model showed the pairing:

.. code-block:: text

   PAIR 4473: RspIWb rnid 0 rtid 50 line 000000e009 paired with snoop record taken at 4321 (2 waiting)
   PAIR 4767: RspCnflt rnid 0 rtid 50 line 000000e009 paired with Cmp_Fwd record taken at 4127 (1 waiting)
   ERROR 4767: Cmp_Fwd answered RspCnflt, state M gives RspI

This is class B of run trial-hits.

4. Stress seed 64: DataC_M ahead of its RspFwdI
===============================================

The slice is socket 0. No HOM flit left the link from 2700 to 2946 and
from 2949 to 3133. The table follows line ``e809`` and its entry 1.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
2476   DataC_M from socket 3 for entry 1, and Cmp with ``force_ack`` at 2486
2492   Entry 1 pushes AckCnflt, which leaves at 2693. The fill of the line
       in M starts at 2495
2569   SnpData of socket 3, ``rtid`` 27, sampled
2697   In A2 the snoop matches entry 1 after its AckCnflt and is answered
       RspCnflt, and the slice's copy goes from M to I
2703   Cmp_FwdCode naming socket 3, ``rtid`` 27, sampled
2710   Entry 1 pushes the DataC_M header from its buffer, in the installed
       state M, while the DRS queue has room
2947   Entry 1 pushes RspFwdI
2951   The state update passes A2 and finds the line in I, and entry 1 ends
3143   DataC_M on the link, ``ERROR 3143: DataC_M for line 000000e809 that
       the slice cannot hold in M``
3144   RspFwdI on the link
=====  ======================================================================

The design answers as the interface datasheet says. Every RspCnflt
invalidates the slice's copy (section 6.7), the first answer to a Cmp_Fwd
message is given in the state that the fill installed, from the line that
the entry kept (section 6.5), and the home named the snooping request, so no
second AckCnflt was due. A DRS message waits only for HOM flits formed in
the same or an earlier cycle than its header (section 6.9). The header was
formed at 2710 and the RspFwdI at 2947, so the data may leave first, and DRS
is not ordered with HOM (specification, section 6.6).

When DataC_M comes before its response, the model checks it against the
states that the slice's copy may hold (``tb/ca_ref_model.sv``, lines 1807
to 1810), which no longer include M. It does not consult the key's Cmp_Fwd
record, which has waited since 2703 with the installed state M. With the
RspFwdI first, that record would have expected the DataC_M.

5. Stress seed 89: a miss bound to a read that hit
==================================================

The slice is socket 1. Ring requests 199 and 200 are both ``RD`` of line
``ec09``, transferred at 5809 and 5813. Request 199 passed A2 at 6222 as a
hit in M. A SnpData of socket 3 passed A2 at 6226, forwarded DataC_M and set
the copy to I. Request 200 passed A2 at 6230 as a miss and allocated entry
0, which sent SnpData at 6233 and RdData at 6234. The first beat of 199 was
presented from 6226 and its response (``RD_DATA``, state M) was transferred
at 6229. The ring stop held ``rs_rdata_ready`` low on most cycles, and the
two beats were transferred only at 6232 and 6235.

The design is correct. Requests to one line take effect in the order of
their transfer (interface datasheet, section 4.5), and a read's response may
be transferred before its beat while ``rs_rdata_ready`` is low (section
4.3). The system model hands a read's response to the reference model only
once the line is in (``tb/ca_system_model.sv``, lines 1593 and 1600 to
1605), so request 199 was still outstanding at 6233. ``sent_snoop`` binds a
miss's snoop to the oldest unbound request of its kind and line
(``tb/ca_ref_model.sv``, lines 1260 to 1270), which was 199. The line of 199
then completed the response:

.. code-block:: text

   ERROR 6235: id 199 answered before its data and completion arrived
   ERROR 6235: id 199 miss line 000000ec09: state M, fill installed I

6. The fix of class F
=====================

The change of section 2 was tried in a scratch copy of the RTL of 4ae6638,
built and run in the same way. ``rtl/`` is unchanged. With the change, the
snoop of seed 30 is held in A2 at 4034, the state update passes at 4041, and
the snoop is answered RspIWb at 4046, behind the WbMtoI of 4035. The table
compares the runs.

=======================  ====================================  ====================================
Runs                     4ae6638                               4ae6638 with the change
=======================  ====================================  ====================================
Sweep, 400 runs          396 passed                            396 passed
stress 30                ``ERROR 4225``, class F               ``ERROR 5498``, class B
stress 35, 64 and 89     classes B, G and H                    the same errors
8 other runs at seeds    24 of 24 passed                       24 of 24 passed, the figures of
1 to 3                                                         ``latency``, ``workload`` and
                                                               ``wbvictim`` equal
=======================  ====================================  ====================================

The eight other runs are ``latency``, ``workload``, ``wbvictim``,
``conflict``, ``replacement``, ``errors``, ``reset`` and ``config``. With
the change, seed 30 leaves WbMtoI at 4225 ahead of both RspIWb (4229 and
4230) and fails later on line ``ec09``. There, a SnpInvItoE of socket 1,
``rtid`` 22, is held against converted entry 2 at 5480. Entry 2 ends at
5487, a parked ``RD`` of the line allocates entry 0 at 5492, and the snoop
then matches that miss and is answered RspCnflt. The model had paired entry
2's RspIWb with the snoop, as in seed 35.

7. Not run
==========

The change is not in ``rtl/``, was not synthesized and was not timed. It adds
``converted`` and ``update_seen`` to the match result registered at A2. The
sign-off bench, coverage, mutants and ``make model`` were not run with it,
and no directed case of a snoop against a converted entry was written.
Classes B, G and H lie in the locked testbench and are not mended, and no
row for the four seeds was added to ``signoff/pending``, so
``make bench-sweep`` still fails at 4ae6638. The failing seeds of release
1.0 were not run again.

The response of request 199 in seed 89 was presented one cycle after its
first beat, because a ``WB_DONE`` response was ahead of it. The interface
datasheet, section 4.3, presents the response in the same cycle as the
first beat. The testbench does not check this, and it was not pursued.
