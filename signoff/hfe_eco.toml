include = "signoff/hfe.limits.toml"
name = "hfe_eco"

# the patched copy of the project that make builds for release 1.2
design = "build/eco/design.json"

# 112,000 placed cells take the tools several times the default time-outs
patience = 3

# clk_cfg is clk_core divided by 2 outside the block, with rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/project/build/flow/results/asap7/hfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hfe/eco/6_final.odb"
gds = "build/flow/results/asap7/hfe/eco/6_final.gds"

# Release 1.1's signed-off database. The cells under except are the gates of the
# old cones of u_regs.rsp_rdata and u_regs.rsp_error that drive nothing once the
# registers take their new cones, as flow/tap_eco.tcl lists them in
# tap_eco_removed.txt (run 028).
[frozen]
start = "build/flow/results/asap7/hfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "place7609", "place7610", "u_cfg_bridge._479_", "u_cfg_bridge._480_", "u_cfg_bridge._549_",
  "u_cfg_bridge._550_", "u_cfg_bridge._551_", "u_cfg_bridge._552_", "u_cfg_bridge._553_",
  "u_cfg_bridge._554_", "u_cfg_bridge._555_", "u_cfg_bridge._556_", "u_cfg_bridge._557_",
  "u_cfg_bridge._558_", "u_cfg_bridge._559_", "u_cfg_bridge._560_", "u_cfg_bridge._561_",
  "u_cfg_bridge._562_", "u_cfg_bridge._563_", "u_cfg_bridge._564_", "u_cfg_bridge._565_",
  "u_cfg_bridge._566_", "u_cfg_bridge._567_", "u_cfg_bridge._568_", "u_cfg_bridge._569_",
  "u_cfg_bridge._570_", "u_cfg_bridge._571_", "u_cfg_bridge._572_", "u_cfg_bridge._573_",
  "u_cfg_bridge._574_", "u_cfg_bridge._575_", "u_cfg_bridge._576_", "u_cfg_bridge._577_",
  "u_cfg_bridge._578_", "u_cfg_bridge._579_", "u_cfg_bridge._581_", "u_cfg_bridge._582_",
  "u_cfg_bridge._583_", "u_cfg_bridge._584_", "u_cfg_bridge._585_", "u_cfg_bridge._586_",
  "u_cfg_bridge._587_", "u_cfg_bridge._588_", "u_cfg_bridge._589_", "u_cfg_bridge._590_",
  "u_cfg_bridge._591_", "u_cfg_bridge._592_", "u_cfg_bridge._593_", "u_cfg_bridge._594_",
  "u_cfg_bridge._595_", "u_cfg_bridge._596_", "u_cfg_bridge._597_", "u_cfg_bridge._598_",
  "u_cfg_bridge._599_", "u_cfg_bridge._600_", "u_cfg_bridge._601_", "u_cfg_bridge._602_",
  "u_cfg_bridge._603_", "u_cfg_bridge._604_", "u_cfg_bridge._605_", "u_cfg_bridge._606_",
  "u_cfg_bridge._607_", "u_cfg_bridge._608_", "u_cfg_bridge._609_", "u_cfg_bridge._610_",
  "u_cfg_bridge._940_", "u_cfg_bridge._942_", "u_regs._1540_", "u_regs._1543_", "u_regs._1544_",
  "u_regs._1545_", "u_regs._1549_", "u_regs._1550_", "u_regs._1552_", "u_regs._1553_",
  "u_regs._1555_", "u_regs._1558_", "u_regs._1559_", "u_regs._1560_", "u_regs._1562_",
  "u_regs._1563_", "u_regs._1565_", "u_regs._1566_", "u_regs._1567_", "u_regs._1570_",
  "u_regs._1571_", "u_regs._1572_", "u_regs._1573_", "u_regs._1576_", "u_regs._1578_",
  "u_regs._1580_", "u_regs._1584_", "u_regs._1587_", "u_regs._1589_", "u_regs._1591_",
  "u_regs._1595_", "u_regs._1596_", "u_regs._1598_", "u_regs._1599_", "u_regs._1601_",
  "u_regs._1603_", "u_regs._1604_", "u_regs._1605_", "u_regs._1606_", "u_regs._1607_",
  "u_regs._1608_", "u_regs._1609_", "u_regs._1610_", "u_regs._1612_", "u_regs._1613_",
  "u_regs._1614_", "u_regs._1615_", "u_regs._1616_", "u_regs._1617_", "u_regs._1618_",
  "u_regs._1619_", "u_regs._1620_", "u_regs._1621_", "u_regs._1622_", "u_regs._1623_",
  "u_regs._1624_", "u_regs._1625_", "u_regs._1626_", "u_regs._1627_", "u_regs._1628_",
  "u_regs._1629_", "u_regs._1630_", "u_regs._1631_", "u_regs._1632_", "u_regs._1633_",
  "u_regs._1634_", "u_regs._1635_", "u_regs._1636_", "u_regs._1637_", "u_regs._1638_",
  "u_regs._1639_", "u_regs._1640_", "u_regs._1641_", "u_regs._1642_", "u_regs._1643_",
  "u_regs._1644_", "u_regs._1645_", "u_regs._1646_", "u_regs._1647_", "u_regs._1648_",
  "u_regs._1649_", "u_regs._1650_", "u_regs._1651_", "u_regs._1652_", "u_regs._1653_",
  "u_regs._1654_", "u_regs._1655_", "u_regs._1656_", "u_regs._1657_", "u_regs._1658_",
  "u_regs._1659_", "u_regs._1660_", "u_regs._1661_", "u_regs._1662_", "u_regs._1663_",
  "u_regs._1664_", "u_regs._1665_", "u_regs._1666_", "u_regs._1667_", "u_regs._1668_",
  "u_regs._1669_", "u_regs._1670_", "u_regs._1671_", "u_regs._1672_", "u_regs._1673_",
  "u_regs._1674_", "u_regs._1675_", "u_regs._1676_", "u_regs._1677_", "u_regs._1678_",
  "u_regs._1679_", "u_regs._1680_", "u_regs._1681_", "u_regs._1682_", "u_regs._1683_",
  "u_regs._1684_", "u_regs._1685_", "u_regs._1686_", "u_regs._1687_", "u_regs._1688_",
  "u_regs._1689_", "u_regs._1690_", "u_regs._1691_", "u_regs._1692_", "u_regs._1693_",
  "u_regs._1694_", "u_regs._1695_", "u_regs._1696_", "u_regs._1697_", "u_regs._1699_",
  "u_regs._1700_", "u_regs._1701_", "u_regs._1702_", "u_regs._1703_", "u_regs._1704_",
  "u_regs._1705_", "u_regs._1706_", "u_regs._1707_", "u_regs._1708_", "u_regs._1709_",
  "u_regs._1710_", "u_regs._1711_", "u_regs._1715_", "u_regs._1716_", "u_regs._1717_",
  "u_regs._1718_", "u_regs._1720_", "u_regs._1721_", "u_regs._1722_", "u_regs._1723_",
  "u_regs._1724_", "u_regs._1725_", "u_regs._1726_", "u_regs._1727_", "u_regs._1728_",
  "u_regs._1729_", "u_regs._1731_", "u_regs._1732_", "u_regs._1733_", "u_regs._1734_",
  "u_regs._1735_", "u_regs._1736_", "u_regs._1738_", "u_regs._1739_", "u_regs._1740_",
  "u_regs._1741_", "u_regs._1742_", "u_regs._1743_", "u_regs._1744_", "u_regs._1745_",
  "u_regs._1746_", "u_regs._1747_", "u_regs._1748_", "u_regs._1750_", "u_regs._1751_",
  "u_regs._1752_", "u_regs._1753_", "u_regs._1754_", "u_regs._1755_", "u_regs._1756_",
  "u_regs._1757_", "u_regs._1759_", "u_regs._1761_", "u_regs._1762_", "u_regs._1763_",
  "u_regs._1764_", "u_regs._1765_", "u_regs._1766_", "u_regs._1769_", "u_regs._1770_",
  "u_regs._1771_", "u_regs._1772_", "u_regs._1773_", "u_regs._1774_", "u_regs._1775_",
  "u_regs._1776_", "u_regs._1777_", "u_regs._1778_", "u_regs._1779_", "u_regs._1780_",
  "u_regs._1781_", "u_regs._1782_", "u_regs._1783_", "u_regs._1784_", "u_regs._1785_",
  "u_regs._1786_", "u_regs._1787_", "u_regs._1788_", "u_regs._1789_", "u_regs._1790_",
  "u_regs._1791_", "u_regs._1792_", "u_regs._1793_", "u_regs._1794_", "u_regs._1795_",
  "u_regs._1796_", "u_regs._1797_", "u_regs._1798_", "u_regs._1799_", "u_regs._1800_",
  "u_regs._1801_", "u_regs._1802_", "u_regs._1803_", "u_regs._1804_", "u_regs._1805_",
  "u_regs._1806_", "u_regs._1816_", "u_regs._1817_", "u_regs._1818_", "u_regs._1819_",
  "u_regs._1820_", "u_regs._1821_", "u_regs._1822_", "u_regs._1823_", "u_regs._1824_",
  "u_regs._1825_", "u_regs._1826_", "u_regs._1827_", "u_regs._1828_", "u_regs._1829_",
  "u_regs._1830_", "u_regs._1831_", "u_regs._1832_", "u_regs._1833_", "u_regs._1834_",
  "u_regs._1835_", "u_regs._1836_", "u_regs._1837_", "u_regs._1838_", "u_regs._1839_",
  "u_regs._1840_", "u_regs._1841_", "u_regs._1842_", "u_regs._1843_", "u_regs._1844_",
  "u_regs._1845_", "u_regs._1846_", "u_regs._1847_", "u_regs._1848_", "u_regs._1849_",
  "u_regs._1850_", "u_regs._1851_", "u_regs._1852_", "u_regs._1853_", "u_regs._1854_",
  "u_regs._1855_", "u_regs._1856_", "u_regs._1857_", "u_regs._1858_", "u_regs._1859_",
  "u_regs._1860_", "u_regs._1861_", "u_regs._1862_", "u_regs._1863_", "u_regs._1864_",
  "u_regs._1865_", "u_regs._1866_", "u_regs._1867_", "u_regs._1868_", "u_regs._1869_",
  "u_regs._1870_", "u_regs._1871_", "u_regs._1872_", "u_regs._1873_", "u_regs._1874_",
  "u_regs._1875_", "u_regs._1876_", "u_regs._1877_", "u_regs._1878_", "u_regs._1879_",
  "u_regs._1880_", "u_regs._1881_", "u_regs._1882_", "u_regs._1883_", "u_regs._1884_",
  "u_regs._1885_", "u_regs._1886_", "u_regs._1887_", "u_regs._1888_", "u_regs._1889_",
  "u_regs._1890_", "u_regs._1891_", "u_regs._1892_", "u_regs._1893_", "u_regs._1894_",
  "u_regs._1895_", "u_regs._1896_", "u_regs._2156_", "u_regs._2157_", "u_regs._2158_",
  "u_regs._2159_", "u_regs._2160_", "u_regs._2161_", "u_regs._2162_", "u_regs._2163_",
  "u_regs._2164_", "u_regs._2165_",
]
reason = "the ECO removes the gates of the old read data and response cones of the register file, which no longer drive anything"

# project models with plain writes; the kit's OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# synthesized cells, the size derived for release 1.1 with 10% in hand
[[goal]]
figure = "synth_cells"
max = 99187

# The ECO's own targets, from its trial placement with buffers and hold repair,
# before its routing (run 029: 770 cells added, 382 removed, 1,261 nets to
# route and 1,237 more whose M1 or M2 wires pass over a new cell or that
# eco/route_extra_nets.txt names), with 10% in hand. nets_rerouted also counts
# the 382 nets removed with the old cones, which run 028's goal left out:
# (1,261 + 1,237 + 382) x 1.1. The removed cells are the old cones exactly.
# No start cell may move.
[[goal]]
figure = "cells_added"
max = 847

[[goal]]
figure = "cells_removed"
max = 382

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3168

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan ports in functional operation, where the tester holds them quiet
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI responses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock domain passes a lockup latch, clocked by the domain it leaves"

# ADC FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray"]
reason = "Gray pointers of the ADC FIFO, one bit changes per word, into two-stage synchronizers"

# ADC FIFO restart
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.clear_request", "u_adc_fifo.clear_ack"]
reason = "clear request and acknowledge of the FIFO restart, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.restart_needed"]
reason = "restart level of the write side, set by the clk_adc reset or an overflow and held until the clear request arrives"

# FIFO overflow flag
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.overflow_toggle"]
reason = "overflow toggle into the register file's synchronizer on clk_cfg"

# ADC FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

# reset ports
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer in its own domain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# IR feed points
# Each assumed bump of the modem top feeds the M9 straps of its net under its
# pad. flow/floorplan.py lists these points in floorplan.json, and
# scripts/feed_points.py --print prints them as below (CI compares the two).
[power]
sources.VDD = [
  ["M9", 6.16, 18.715],
  ["M9", 12.304, 18.715],
  ["M9", 18.448, 18.715],
  ["M9", 55.312, 18.715],
  ["M9", 61.456, 18.715],
  ["M9", 67.6, 18.715],
  ["M9", 104.464, 18.715],
  ["M9", 110.608, 18.715],
  ["M9", 116.752, 18.715],
  ["M9", 153.616, 18.715],
  ["M9", 159.76, 18.715],
  ["M9", 165.904, 18.715],
  ["M9", 202.768, 18.715],
  ["M9", 208.912, 18.715],
  ["M9", 6.16, 68.715],
  ["M9", 12.304, 68.715],
  ["M9", 18.448, 68.715],
  ["M9", 55.312, 68.715],
  ["M9", 61.456, 68.715],
  ["M9", 67.6, 68.715],
  ["M9", 104.464, 68.715],
  ["M9", 110.608, 68.715],
  ["M9", 116.752, 68.715],
  ["M9", 153.616, 68.715],
  ["M9", 159.76, 68.715],
  ["M9", 165.904, 68.715],
  ["M9", 202.768, 68.715],
  ["M9", 208.912, 68.715],
  ["M9", 6.16, 118.715],
  ["M9", 12.304, 118.715],
  ["M9", 18.448, 118.715],
  ["M9", 55.312, 118.715],
  ["M9", 61.456, 118.715],
  ["M9", 67.6, 118.715],
  ["M9", 104.464, 118.715],
  ["M9", 110.608, 118.715],
  ["M9", 116.752, 118.715],
  ["M9", 153.616, 118.715],
  ["M9", 159.76, 118.715],
  ["M9", 165.904, 118.715],
  ["M9", 202.768, 118.715],
  ["M9", 208.912, 118.715],
]
sources.VSS = [
  ["M9", 27.664, 43.715],
  ["M9", 33.808, 43.715],
  ["M9", 39.952, 43.715],
  ["M9", 76.816, 43.715],
  ["M9", 82.96, 43.715],
  ["M9", 89.104, 43.715],
  ["M9", 125.968, 43.715],
  ["M9", 132.112, 43.715],
  ["M9", 138.256, 43.715],
  ["M9", 181.264, 43.715],
  ["M9", 187.408, 43.715],
  ["M9", 193.552, 43.715],
  ["M9", 27.664, 93.715],
  ["M9", 33.808, 93.715],
  ["M9", 39.952, 93.715],
  ["M9", 76.816, 93.715],
  ["M9", 82.96, 93.715],
  ["M9", 89.104, 93.715],
  ["M9", 125.968, 93.715],
  ["M9", 132.112, 93.715],
  ["M9", 138.256, 93.715],
  ["M9", 181.264, 93.715],
  ["M9", 187.408, 93.715],
  ["M9", 193.552, 93.715],
]
