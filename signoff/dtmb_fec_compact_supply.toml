# ---------------------------------------------------------------------------
# dtmb_fec_compact_supply.toml : bump pattern of the compact derivative's outline
# ---------------------------------------------------------------------------

# Release 1.0's bump array at the same pitch and offset from the die's lower
# left corner, cut at the compact core's east edge (190.944 um). The mesh
# keeps its pitch, so the outline has five VDD and four VSS bump columns.
[power]
sources.VDD = [
  ["M9",    9.36,   15.04], ["M9",    9.36,   19.04], ["M9",    9.36,   23.04], ["M9",    9.36,   27.04], ["M9",    9.36,   31.04],
  ["M9",    9.36,   58.24], ["M9",    9.36,   62.24], ["M9",    9.36,   66.24], ["M9",    9.36,   70.24], ["M9",    9.36,   74.24],
  ["M9",    9.36,  101.44], ["M9",    9.36,  105.44], ["M9",    9.36,  109.44], ["M9",    9.36,  113.44], ["M9",    9.36,  117.44],
  ["M9",    9.36,  144.64], ["M9",    9.36,  148.64], ["M9",    9.36,  152.64], ["M9",    9.36,  156.64], ["M9",    9.36,  160.64],
  ["M9",    9.36,  187.84], ["M9",    9.36,  191.84], ["M9",    9.36,  195.84], ["M9",    9.36,  199.84], ["M9",    9.36,  203.84],
  ["M9",   52.56,   15.04], ["M9",   52.56,   19.04], ["M9",   52.56,   23.04], ["M9",   52.56,   27.04], ["M9",   52.56,   31.04],
  ["M9",   52.56,   58.24], ["M9",   52.56,   62.24], ["M9",   52.56,   66.24], ["M9",   52.56,   70.24], ["M9",   52.56,   74.24],
  ["M9",   52.56,  101.44], ["M9",   52.56,  105.44], ["M9",   52.56,  109.44], ["M9",   52.56,  113.44], ["M9",   52.56,  117.44],
  ["M9",   52.56,  144.64], ["M9",   52.56,  148.64], ["M9",   52.56,  152.64], ["M9",   52.56,  156.64], ["M9",   52.56,  160.64],
  ["M9",   52.56,  187.84], ["M9",   52.56,  191.84], ["M9",   52.56,  195.84], ["M9",   52.56,  199.84], ["M9",   52.56,  203.84],
  ["M9",   95.76,   15.04], ["M9",   95.76,   19.04], ["M9",   95.76,   23.04], ["M9",   95.76,   27.04], ["M9",   95.76,   31.04],
  ["M9",   95.76,   58.24], ["M9",   95.76,   62.24], ["M9",   95.76,   66.24], ["M9",   95.76,   70.24], ["M9",   95.76,   74.24],
  ["M9",   95.76,  101.44], ["M9",   95.76,  105.44], ["M9",   95.76,  109.44], ["M9",   95.76,  113.44], ["M9",   95.76,  117.44],
  ["M9",   95.76,  144.64], ["M9",   95.76,  148.64], ["M9",   95.76,  152.64], ["M9",   95.76,  156.64], ["M9",   95.76,  160.64],
  ["M9",   95.76,  187.84], ["M9",   95.76,  191.84], ["M9",   95.76,  195.84], ["M9",   95.76,  199.84], ["M9",   95.76,  203.84],
  ["M9",  138.96,   15.04], ["M9",  138.96,   19.04], ["M9",  138.96,   23.04], ["M9",  138.96,   27.04], ["M9",  138.96,   31.04],
  ["M9",  138.96,   58.24], ["M9",  138.96,   62.24], ["M9",  138.96,   66.24], ["M9",  138.96,   70.24], ["M9",  138.96,   74.24],
  ["M9",  138.96,  101.44], ["M9",  138.96,  105.44], ["M9",  138.96,  109.44], ["M9",  138.96,  113.44], ["M9",  138.96,  117.44],
  ["M9",  138.96,  144.64], ["M9",  138.96,  148.64], ["M9",  138.96,  152.64], ["M9",  138.96,  156.64], ["M9",  138.96,  160.64],
  ["M9",  138.96,  187.84], ["M9",  138.96,  191.84], ["M9",  138.96,  195.84], ["M9",  138.96,  199.84], ["M9",  138.96,  203.84],
  ["M9",  182.16,   15.04], ["M9",  182.16,   19.04], ["M9",  182.16,   23.04], ["M9",  182.16,   27.04], ["M9",  182.16,   31.04],
  ["M9",  182.16,   58.24], ["M9",  182.16,   62.24], ["M9",  182.16,   66.24], ["M9",  182.16,   70.24], ["M9",  182.16,   74.24],
  ["M9",  182.16,  101.44], ["M9",  182.16,  105.44], ["M9",  182.16,  109.44], ["M9",  182.16,  113.44], ["M9",  182.16,  117.44],
  ["M9",  182.16,  144.64], ["M9",  182.16,  148.64], ["M9",  182.16,  152.64], ["M9",  182.16,  156.64], ["M9",  182.16,  160.64],
  ["M9",  182.16,  187.84], ["M9",  182.16,  191.84], ["M9",  182.16,  195.84], ["M9",  182.16,  199.84], ["M9",  182.16,  203.84],
]
sources.VSS = [
  ["M9",   27.76,   36.64], ["M9",   27.76,   40.64], ["M9",   27.76,   44.64], ["M9",   27.76,   48.64], ["M9",   27.76,   52.64],
  ["M9",   27.76,   79.84], ["M9",   27.76,   83.84], ["M9",   27.76,   87.84], ["M9",   27.76,   91.84], ["M9",   27.76,   95.84],
  ["M9",   27.76,  123.04], ["M9",   27.76,  127.04], ["M9",   27.76,  131.04], ["M9",   27.76,  135.04], ["M9",   27.76,  139.04],
  ["M9",   27.76,  166.24], ["M9",   27.76,  170.24], ["M9",   27.76,  174.24], ["M9",   27.76,  178.24], ["M9",   27.76,  182.24],
  ["M9",   27.76,  209.44], ["M9",   27.76,  213.44], ["M9",   27.76,  217.44], ["M9",   70.96,   36.64], ["M9",   70.96,   40.64],
  ["M9",   70.96,   44.64], ["M9",   70.96,   48.64], ["M9",   70.96,   52.64], ["M9",   70.96,   79.84], ["M9",   70.96,   83.84],
  ["M9",   70.96,   87.84], ["M9",   70.96,   91.84], ["M9",   70.96,   95.84], ["M9",   70.96,  123.04], ["M9",   70.96,  127.04],
  ["M9",   70.96,  131.04], ["M9",   70.96,  135.04], ["M9",   70.96,  139.04], ["M9",   70.96,  166.24], ["M9",   70.96,  170.24],
  ["M9",   70.96,  174.24], ["M9",   70.96,  178.24], ["M9",   70.96,  182.24], ["M9",   70.96,  209.44], ["M9",   70.96,  213.44],
  ["M9",   70.96,  217.44], ["M9",  114.16,   36.64], ["M9",  114.16,   40.64], ["M9",  114.16,   44.64], ["M9",  114.16,   48.64],
  ["M9",  114.16,   52.64], ["M9",  114.16,   79.84], ["M9",  114.16,   83.84], ["M9",  114.16,   87.84], ["M9",  114.16,   91.84],
  ["M9",  114.16,   95.84], ["M9",  114.16,  123.04], ["M9",  114.16,  127.04], ["M9",  114.16,  131.04], ["M9",  114.16,  135.04],
  ["M9",  114.16,  139.04], ["M9",  114.16,  166.24], ["M9",  114.16,  170.24], ["M9",  114.16,  174.24], ["M9",  114.16,  178.24],
  ["M9",  114.16,  182.24], ["M9",  114.16,  209.44], ["M9",  114.16,  213.44], ["M9",  114.16,  217.44], ["M9",  157.36,   36.64],
  ["M9",  157.36,   40.64], ["M9",  157.36,   44.64], ["M9",  157.36,   48.64], ["M9",  157.36,   52.64], ["M9",  157.36,   79.84],
  ["M9",  157.36,   83.84], ["M9",  157.36,   87.84], ["M9",  157.36,   91.84], ["M9",  157.36,   95.84], ["M9",  157.36,  123.04],
  ["M9",  157.36,  127.04], ["M9",  157.36,  131.04], ["M9",  157.36,  135.04], ["M9",  157.36,  139.04], ["M9",  157.36,  166.24],
  ["M9",  157.36,  170.24], ["M9",  157.36,  174.24], ["M9",  157.36,  178.24], ["M9",  157.36,  182.24], ["M9",  157.36,  209.44],
  ["M9",  157.36,  213.44], ["M9",  157.36,  217.44],
]
