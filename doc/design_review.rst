Design review
=============

The plan was reviewed against the requirements before any design work by
reading concrete cases through it. Each row gives the failing case, its
severity, the fix in the plan or the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slice stamp has 8 bits. A bin at count 99 with threshold 100,
       left untouched from slice 3 to slice 259, sees no decay, and one noise
       hit makes a candidate.
     - serious
     - Each marker scrubs four words per lane (read, decay, restamp,
       write), sweeping every bank in 128 markers. Decay composes over ages.
     - ``scrub``
   * - R2
     - Fits taking the newest hits when they start lose the oldest hits of
       later candidates of one marker at full rate.
     - serious
     - Each queue entry keeps the ring address and fill count of its
       marker and replays the window that ends there. A fit that would see
       its window overwritten is not started; the entry is dropped and
       counted.
     - ``burst``
   * - R3
     - A threshold write or marker in the slot after a hit changes the
       compare of that earlier hit.
     - serious
     - Settings travel with their slot and load at the stage that reads
       them. Fitter settings are copied into the queue entries at the
       snapshot.
     - ``ordering``
   * - R4
     - A core reset 0.1 ns before a ``link_clk`` edge drops ``cand_valid``
       at a random phase while the link macro is not in reset.
     - serious
     - A reset reaches the other domain only through a synchronized copy;
       the output register keeps its word until taken; pointers are cleared
       by request and acknowledge.
     - ``reset_phase``
   * - R5
     - A long link reset with candidates queued and a read pending lets the
       write side write into a FIFO that is being cleared.
     - serious
     - The write side shows full from the edge it sees either reset until
       both sides are clear; the fitter holds its record and the ingress its
       answer.
     - ``link_reset``
   * - R6
     - Two lanes in a 200 um channel closed by banks fill it to 70%.
     - serious
     - Channels of about 300 um, gaps of at least 60 um between bank
       pairs, hit store below the notch.
     - Trial placement and global route run record
   * - R7
     - Counted from reset, the 520-cycle bank clear makes the throughput
       figure 4.026.
     - serious
     - The figure counts from the first to the last acceptance after the
       clear.
     - ``workload``
   * - R8
     - After a core reset the fit replays words from before the reset, and
       shift writes the macros.
     - minor
     - A fill count cleared by the core reset limits every window; memory
       enables are off in test mode.
     - ``core_reset``; four-state simulation after reset
   * - R9
     - Unit estimates were summed wrongly and left out ties and broadcast
       copies.
     - minor
     - Estimates restated; LANES set from the first synthesis.
     - First synthesis run record
   * - R10
     - SRAM access and hold figures were understated, and the fast views
       are at m55C.
     - minor
     - Figures corrected; macro clock slew held near 0.2 ns; early macro
       clock derived at the fast corner.
     - Timing after the clock tree
   * - R11
     - A 12-bit charge sum saturates after 8 full-scale hits.
     - minor
     - A hit adds its charge shifted right by ``CHARGE_SHIFT``.
     - ``tracks``
   * - R12
     - ``sg13g2_slgcp_1`` is dont_use and dont_touch with drive 1 only.
     - minor
     - Instantiated behind ``cmt_clock_gate``; the tree buffers after each
       gate.
     - Synthesis keeps every gate; clock slew after the tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A muon straddling a marker crosses the threshold in the first slice
       and, flagged only on crossing, is never offered again.
     - serious
     - Any vote at or above the threshold is flagged; the peak finder
       merges repeats within a slice, so the bin is offered again at the
       next marker.
     - ``tracks``
   * - S2
     - An entry stalled behind a full FIFO while the ring wraps past its
       window looks fresh again.
     - serious
     - Each entry counts its age in hits, saturating, and the age rule at
       the take drops it.
     - ``backpressure``
   * - S3
     - Scrub addresses not tied to positions collide with votes in flight.
     - serious
     - Scrub word k addresses position k at rho equal to the marker count.
     - ``ordering``, ``scrub`` and the bench assertion on bank reads
   * - S4
     - A queued fit after a core reset reads hits from before it, through
       the live fill count.
     - serious
     - Each entry stores the fill count at its marker.
     - ``core_reset``
   * - S5
     - Release copies fitter settings written after the marker, and the
       band test has no coefficients.
     - serious
     - Fitter settings load at the write's edge 12, after an earlier
       marker's snapshot; each lane entry carries its coefficients.
     - ``ordering``
   * - S6
     - Tracks across the 14-bit tick wrap split in rho and in the fit.
     - serious
     - Rho wraps modulo 2^21, continuous across the tick wrap for tick
       coefficients that are multiples of 128; the fit unwraps ticks about
       its first in-band hit.
     - ``tracks``
