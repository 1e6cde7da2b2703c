# -----------------------------------------------------------------------------
# directed_phy.py : directed top-level PHY management and flow-control cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""


def case_pause(g, seed=601):
    b = g.Builder("top_pause", seed,
                  "Each port opens a dictionary with 120 values of one bucket, so the "
                  "walks hold the engine back while three fragments and four full data "
                  "pages follow at +200 ppm. The receive buffers pass the PAUSE mark, "
                  "the PHY models hold their frames, and no frame may be dropped.",
                  "pause", (200, 200))
    for port in (0, 1):
        b.mark(port, "hold", 1)
    for port, bucket in ((0, 0x0555), (1, 0x1AAA)):
        chain = g.bucket_values(bucket, 120, seed=seed + port)
        b.used |= set(chain)
        values = chain + b.values(3 * g.MAX_DICT_VALUES)
        b.dictionary(port, 30 + port, values)
        b.data(port, 30 + port, len(values), 4, 724)
        b.mark(port, "hold", 2)
    return b


def case_mdio(g, seed=602):
    b = g.Builder("top_mdio", seed,
                  "The host reads and writes the PHY registers of both ports by MDIO "
                  "through MDIO_CONTROL. Port 0 sends two pages with its receive delay "
                  "off, which must be lost, and traffic follows the RGMII-ID setup of "
                  "both PHYs.", "mdio", (100, -100))
    for port in (0, 1):
        b.mark(port, "hold", 1)
    b.data(0, 99, 50, 2, 100, may_drop=True)
    b.mark(0, "marker")
    for port in (0, 1):
        b.mark(port, "hold", 2)
    for port in (0, 1):
        values = b.values(300)
        b.dictionary(port, 40 + port, values)
        b.data(port, 40 + port, len(values), 3, 300)
    return b


def cases(g):
    return [case_pause(g), case_mdio(g)]
