RTL changes for placed timing
=============================

The first placed runs (``placed_depth2``, ``placed_depth2_counters``, record
in ``placement_first.rst``) missed setup by 393 ps and then 161 ps at SS with
ideal clocks. Each group of failing endpoints was traced to an RTL structure,
and the RTL was changed while it was still cheap to do so. The flow settings
stayed as they were for these runs, so the slack moved by the RTL alone.

Binding paths and changes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Endpoints
     - Worst
     - Change
   * - ``u_apb_registers.count[*]``
     - -393 ps
     - ``lkp_flush`` (530 ps after the clock) and ``ren_ready`` (640 ps) ran
       into the 32-bit counter adders. Events are now registered once before
       counting (commit bfed7a8). The interface note states that a counter
       takes an event at the edge after it happens.
   * - ``u_replacement.tree[*]``, valid bits
     - -161 ps
     - The tag compare and way select decided which of 64 trees to write at
       the same edge. Hits and fills now commit their pseudo-LRU and valid-bit
       updates one cycle after COMPARE from a commit register, and the pending
       update is forwarded to any read that can see it (commit 02879ec).
   * - op and immediate macro ``ce_in``, ``addr_in``
     - -95 ps
     - The fill's data write waited for the compare. A fill now writes its
       ops and immediates from the commit register in the cycle after its tag
       write-back, which never holds a lookup in COMPARE (commit 02879ec).
   * - ``u_data_read.line_ops``
     - -132 ps
     - One bank-select register drove the mux selects of 576 bits. Each op
       slot now keeps its own copy (commit 02879ec).
   * - tag macro ``wd_in``
     - -85 ps
     - The fill compares against its own tag register and writes both tag
       halves in its write slot, so the chip enables no longer depend on the
       compare, and only the last index and marks are selected per way
       (commit df22b78).

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``placed_depth2_counters``
     - bfed7a8
     - -161.4
     - -68,064
     - 1,395
   * - ``placed_depth2_base``
     - df22b78
     - -69.7
     - -365
     - 9

The 9 endpoints left were the slot 7 bank select through a chain of small
repair inverters, the counter increment and two bits of the tag write. They
were closed by setup repair in the flow (``placement_repair.rst``). The
dependence scan kept its one-cycle structure throughout and placed at +108 ps
in run ``placed_depth3_resize_after_legal``.

None of these changes alters what the ports show, apart from the counter lag.
Every testbench run passed after each change.
