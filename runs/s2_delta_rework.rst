S2: synthesis after the delta rework
====================================

The delta engine now samples the class, its edit entries and the template
in the sequence-check cycle and runs in four stages: delta positions, field
windows and operands; adders and checksum terms; checksum totals in
carry-save form; end-around carry and write-back into the header merge.
Delta positions are taken from the entries, field windows are extracted in
two levels (8-byte block, then byte), and software reads of the edit table
share the class select in a cycle that no cell uses. The assembly's shifter
became a 1024-bit rotator. The latency grew from 9 to 10 cycles in the worst
slot phase, of the 12 allowed.

Synthesis of commit 050986e, with the port budgets read, gave:

.. list-table::
   :header-rows: 1

   * - EDITS
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - Estimated WNS (ps)
     - SLVT
   * - 4
     - 63,447
     - 20,097
     - 370
     - 34,344
     - +11
     - 2.6%
   * - 6
     - 69,879
     - 21,149
     - 466
     - 35,277
     - +3
     - 2.7%
   * - 8
     - 76,893
     - 22,137
     - 562
     - 36,220
     - +1
     - 3.4%

The delta engine costs about 3,200 cells for each edit. EDITS = 4 comes
nearest the planned 50,000 cells and is the default. The count stays above
50,000 at every allowed EDITS, because the 1024-bit egress datapath with its
skid entry (about 20,100 cells in hdc_assemble) and the four 32-entry
descriptor FIFOs (about 6,700 in hdc_reseq) were not in the first estimate.
The counts at 6 and 8 come from synthesis of the same RTL with the default
changed. The area includes 23,834.8 um2 of SRAMs by their library area.
