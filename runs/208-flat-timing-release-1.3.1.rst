=======================================================
Run 208: flat timing of release 1.3.1, mended RTL
=======================================================

Release 1.3.1 builds both levels again from the mended RTL (tile run 022, top
run 133). Both levels were timed flat with ``make flat-timing``, in both modes
at both corners, with the tile's netlist linked four times and each level's
extracted parasitics.

Result
======

=========  ======  ===========  ==========  ===============
Mode       Corner  Setup (ps)   Hold (ps)   Port bits over
=========  ======  ===========  ==========  ===============
func       SS      +15.1        +20.8       0
func       FF      +187.4       +6.9        0
shift      SS      +236.3       +20.8       0
shift      FF      +517.9       +6.9        0
=========  ======  ===========  ==========  ===============

.. code-block:: text

   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow

The port groups at SS in functional mode that come nearest their budget
(ps after the mean clock arrival at the tile's registers):

.. code-block:: text

   group      dir  ports  budget     slack   arrival  required   outside    inside  broken
   pr_        inp    164     670     227.7     513.1     679.7     156.9       9.7       0
   pr_        out      4     710      75.6     233.8     295.8      35.8      26.2       0
   po_        out    324     660     102.3     257.7     343.9      33.9      52.3       0
   cf_        inp     80     600     199.4     565.1     706.9      34.9     106.9       0
   rs_        inp      4     600     206.8     432.7     637.5     167.3      37.5       0

Against release 1.3 (run 207), flat setup rises from +9.5 to +15.1 ps and
hold at FF falls from +10.3 to +6.9 ps. The thinnest figure on the top's side
is now 33.9 ps (po\_ outputs), against 4.1 ps on the hy_corner\_ inputs. On
the tile's side the thinnest is pr_data[18] of u_tile_nw, 9.7 ps inside its
budget, against 26.7 ps for the pr\_ inputs in release 1.3. The pr\_ port
register now runs on the free clock. Why that bit lost most was not traced.
Hold at FF is thinnest from ph_ready to u_phase.fill[3]. Every port bit is
within its budget in both modes at both corners.
