P2: repair after scan stitching
===============================

With the reworked delta engine, placement first read -174.8 ps of setup
slack at SS (TNS -4,354 ps over 119 endpoints). The paths were not in the
RTL: stitching the sixteen scan chains after global placement added a scan
input load to every flop and a wire from each chain's last flop to its
``scan_out`` port, and no repair step followed it. The egress data flops
showed 300 to 360 ps from clock to output, the chain ends drove their ports
unbuffered, and the plane SRAM reads into the assembly row registers were
slow.

The detailed placement stage now repairs slew, capacitance and fanout after
stitching, ``scan_en`` included (it gets a buffer tree), legalizes, repairs
setup without restructuring logic, and legalizes again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS (ps)
     - -174.8
     - +35.5
   * - Setup TNS (ps)
     - -4,354
     - 0
   * - Hold WNS, ideal clocks (ps)
     - not read
     - -1.8
   * - Shift mode setup WNS (ps)
     - not read
     - +4,126

The die was 305.3 by 224.1 um, at 54.0% in the floorplan and 55.1% after
placement, with no global-route overflow.
