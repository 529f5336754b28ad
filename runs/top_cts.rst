Top clock tree and first routing attempt
========================================

The top's clock tree stage (``flow/vmem_top/cts.tcl``) was run on the placed top of commit 0b8c219, with the slices' views from the routed slice. The first tree let the tree builder balance the slices itself, which added 34 delay buffers and seven buffers on the wire from the clock pin, and put the top's registers at 590 to 673 ps of latency at SS. Because port budgets count from a register's late arrival and the capture register takes the early derate, about a quarter of that latency is lost on every port path, and fixing hold on ``fill_data`` at FF then broke setup at SS by 69 ps.

The tree now takes the slices off the clock before it is built and gives them a short branch of their own (a centre buffer and one buffer for each pair of slices, and since commit e8dc393 a buffer on each side between them; Clock net slew on every clock pin), tapped from the tree at the point nearest to balance. Estimated at SS, the top's registers sit at 373 to 410 ps, ``pclk``'s at about 175 ps, and the slices' clock pins at 255 to 257 ps. With the slices' own insertion delay of 152 to 222 ps from their Liberty view, their registers land about 46 ps after the top's mean, late even from the earliest tap. After repair the tree stage reads setup -17.5 ps (``u_slice_7`` to ``scan_out[7]``, a path that the functional mode now leaves untimed) and hold +1.3 ps, with 6,744 hold buffers and 72% utilization.

Routing has not finished. With a layer adjustment of 0.2 the global router still had overflow after 21 extra iterations. With 0.1 and 30 iterations it left 1,604 overflows and -543 ps of setup, against -13 ps after its first pass, and repair stalled. The run now stops after 5 iterations with 1,490 single-track overflows, mostly at slice pins and in the end strips, and leaves them to the detailed router, which was still running when this was written. No DRC count, final database, GDS or sign-off run of the top exists yet.

Not checked: the detailed route, extracted timing, the clock trunk layers at the top, and the top's sign-off run.
