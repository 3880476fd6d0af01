========
P2 to P4
========

P2 came to -3.5 ps after repair (-282 ps before). P3 carries the bench fixes, which put the tag compare in the lanes and let lanes share a set read, and ended at -10.7 ps and -48 ps of TNS (-204 ps before repair). Its worst endpoints are again the ``mesh_out`` header registers of port 3, a lane's credit counter and the hold buffer's list counts, each within 11 ps. P4, on the next RTL, came to -16.4 ps and -120 ps. P5 is the landing check of commit f0ccef3 from a clean clone, which ran synthesis in 128 s, floorplan in 21 s, the power grid in 286 s and placement in 552 s on 8 threads, and ended at -8.3 ps and -34.7 ps (-213 ps before repair). Its worst endpoint is a lane queue's count register, then a ``mesh_out`` header register. Both meet the placement goal of -55 ps, but the clock tree and routing are still to come and no margin is set aside for them.
