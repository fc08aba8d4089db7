Release 1.7: five RTL faults fixed
==================================

Release 1.6 signed off with five faults in the RTL of every delivered
level. Each was found by working a case from the requirements or the
specification through the RTL; the frozen base (``hpv``) keeps them, as it
keeps the counter erratum.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - cause
     - fix (``eco/fixes.patch``)
   * - the alignment loop does not settle at the reset values
     - a page of block tones, printed by the press's own error diffusion,
       scanned one column ahead and two rows behind, from a window two
       columns off: band 0 gives ``By`` = -2,260 from the halftone texture
       alone, past the reset ``BAL_LIM`` of 256, and both offsets then
       wander; cell records appear on most bands, and an aligned page with
       two real defects gives 1,942 records away from them
     - ``BAL_LIM`` reset to 256, far below the balance that the texture
       gives, and ``EDGE_MIN`` at 64 admits gradients of the texture
     - reset values ``EDGE_MIN`` 128 and ``BAL_LIM`` 16,000, from the
       balance sweep below
   * - an ``ALIGN_INIT`` write in mid-page reaches band 1, and ``FREEZE``
       acts at once
     - ``ALIGN_INIT`` written after band 0's 600th beat: band 1 is windowed
       with the new value while the host's DMA applied the old row offset
     - the camera window loaded band 1's offsets from the live register,
       and the alignment unit read the live ``FREEZE`` at every band end
     - the window keeps band 0's offsets for band 1, and ``FREEZE`` is taken
       with them at the page start and carried with the band to the
       alignment unit (one more bit beside the window and row offset)
   * - no correction for a ``BAL_LIM`` of 8,388,607 or more
     - ``By`` = 8,563,328 against ``BAL_LIM`` 8,475,967 gives no correction
     - two flags turned the comparisons off for limits beyond the
       saturated register range, though the sums are full width
     - the flags are removed; the 25-bit sums are compared with the limit
   * - a page whose first beat fails takes the previous page's next index
     - one beat with ``tuser`` and ``tlast`` on both streams after a page of
       two bands: its abandoned-band record carries index 2
     - the abandon marker carried no page start
     - band control marks the abandon marker of a band that failed at a
       first beat with ``tuser`` on both streams, and the compare unit gives
       it index 0
   * - a core reset during an access can end it OKAY and hang the next
     - the bridge read the core reset's asynchronous fall as data in its
       state and request logic, two paths of different delay, so an edge
       between them could load IDLE with the request left high; the core,
       reset, never takes that request
     - the asynchronous assertion of the bridge's copy of the core reset
     - that copy is synchronised again by two fabric flops before the
       state machine and the request level read it, and the request is
       cleared in IDLE; the bridge now sees a core reset at the third or
       fourth fabric edge after it and for four fabric edges after the
       core's synchronised reset rises
