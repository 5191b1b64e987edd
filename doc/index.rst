Annan-SWA
=========

Annan-SWA is a four-camera capture-to-NVMe write aggregator. It packs each of four genlocked camera streams into
8 KB blocks with a CRC-32 and has one M.2 SSD fetch them through a PCIe controller outside the design. It is
implemented on IHP SG13G2 at 103 MHz in two levels, the stream partition ``swa_stream`` placed four times and
the top ``swa_top``, and the same RTL gives a sky130 reference netlist.

.. toctree::
   :maxdepth: 2

   architecture
   interface
   clocking
   floorplan
   protocol_model
   backend
   verification
   trace
   integration
   design_review
   eco
   release_notes
