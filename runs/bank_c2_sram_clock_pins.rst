Bank clock tree 2: SRAM clock pins at the pin, not at the macro origin
======================================================================

After the first clock tree we read the skew between each SRAM and its read-capture register:

.. code-block:: text

   Clock clk
    496.66 source latency u_mem2.u_macro/clk ^
   -255.68 target latency u_mem2.rdata[109]$_DFFE_PP_/CLK ^
   --------------
    258.83 setup skew

``cts_post.tcl`` hung each macro on the leaf net of the wrapper flop nearest the macro's origin, its
lower left corner, while the clock pin of ``fakeram_256x128`` is near its top, 84 um away. The leaf
buffer then drove a long wire to the macro, and the SRAM was clocked 240 ps after its own capture
register. The repair paid for that with hold buffers on the SRAM inputs. The script now measures
from the centre of the clock pin.

==================  ===========  ===========
                    Before       After
==================  ===========  ===========
Setup WNS, slow     +4.2 ps      +21.3 ps
Hold WNS            +10.0 ps     +10.0 ps
Hold buffers        1,932        538
Cells               15,591       14,204
Cell area           2,421.1 um2  2,291.1 um2
Utilization         64.8%        64.2%
==================  ===========  ===========

The tree now reaches the registers and SRAMs in 138 to 374 ps, against the 360 ps planned for a
partition, and its skew is 236 ps. The registers nearest the corner pin (the request queue) are
clocked earliest, since the tree builder spends skew on timing where nothing bounds it. Bounding the
skew needs an option of the tree builder that the flow's hook does not pass yet, so the partition
tree is still open against the 120 ps skew target across the hierarchy.
