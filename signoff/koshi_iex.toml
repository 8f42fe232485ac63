include = ["signoff/koshi_iex.limits.toml", "signoff/koshi_iex.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/koshi_iex.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Supply bumps on a 50 um grid in three rows and four columns, VDD and VSS
# alternating, each fed at points every 2 um on the M9 straps under its
# 16 um pad. The lines are generated: copied from reports/bump_sources.toml
# of the flow's IR stage.
[power]
sources.VDD = [["M9", 16.864, 48.620], ["M9", 16.864, 50.620], ["M9", 16.864, 52.620], ["M9", 16.864, 54.620], ["M9", 16.864, 56.620], ["M9", 16.864, 58.620], ["M9", 16.864, 60.620], ["M9", 16.864, 62.620], ["M9", 10.864, 48.620], ["M9", 10.864, 50.620], ["M9", 10.864, 52.620], ["M9", 10.864, 54.620], ["M9", 10.864, 56.620], ["M9", 10.864, 58.620], ["M9", 10.864, 60.620], ["M9", 10.864, 62.620], ["M9", 58.864, 2.620], ["M9", 58.864, 4.620], ["M9", 58.864, 6.620], ["M9", 58.864, 8.620], ["M9", 58.864, 10.620], ["M9", 58.864, 12.620], ["M9", 64.864, 2.620], ["M9", 64.864, 4.620], ["M9", 64.864, 6.620], ["M9", 64.864, 8.620], ["M9", 64.864, 10.620], ["M9", 64.864, 12.620], ["M9", 70.864, 2.620], ["M9", 70.864, 4.620], ["M9", 70.864, 6.620], ["M9", 70.864, 8.620], ["M9", 70.864, 10.620], ["M9", 70.864, 12.620], ["M9", 58.864, 98.620], ["M9", 58.864, 100.620], ["M9", 58.864, 102.620], ["M9", 58.864, 104.620], ["M9", 58.864, 106.620], ["M9", 58.864, 108.620], ["M9", 64.864, 98.620], ["M9", 64.864, 100.620], ["M9", 64.864, 102.620], ["M9", 64.864, 104.620], ["M9", 64.864, 106.620], ["M9", 64.864, 108.620], ["M9", 70.864, 98.620], ["M9", 70.864, 100.620], ["M9", 70.864, 102.620], ["M9", 70.864, 104.620], ["M9", 70.864, 106.620], ["M9", 70.864, 108.620], ["M9", 106.864, 48.620], ["M9", 106.864, 50.620], ["M9", 106.864, 52.620], ["M9", 106.864, 54.620], ["M9", 106.864, 56.620], ["M9", 106.864, 58.620], ["M9", 106.864, 60.620], ["M9", 106.864, 62.620], ["M9", 112.864, 48.620], ["M9", 112.864, 50.620], ["M9", 112.864, 52.620], ["M9", 112.864, 54.620], ["M9", 112.864, 56.620], ["M9", 112.864, 58.620], ["M9", 112.864, 60.620], ["M9", 112.864, 62.620], ["M9", 118.864, 48.620], ["M9", 118.864, 50.620], ["M9", 118.864, 52.620], ["M9", 118.864, 54.620], ["M9", 118.864, 56.620], ["M9", 118.864, 58.620], ["M9", 118.864, 60.620], ["M9", 118.864, 62.620], ["M9", 160.864, 2.620], ["M9", 160.864, 4.620], ["M9", 160.864, 6.620], ["M9", 160.864, 8.620], ["M9", 160.864, 10.620], ["M9", 160.864, 12.620], ["M9", 166.864, 2.620], ["M9", 166.864, 4.620], ["M9", 166.864, 6.620], ["M9", 166.864, 8.620], ["M9", 166.864, 10.620], ["M9", 166.864, 12.620], ["M9", 160.864, 98.620], ["M9", 160.864, 100.620], ["M9", 160.864, 102.620], ["M9", 160.864, 104.620], ["M9", 160.864, 106.620], ["M9", 160.864, 108.620], ["M9", 166.864, 98.620], ["M9", 166.864, 100.620], ["M9", 166.864, 102.620], ["M9", 166.864, 104.620], ["M9", 166.864, 106.620], ["M9", 166.864, 108.620]]
sources.VSS = [["M9", 13.864, 2.620], ["M9", 13.864, 4.620], ["M9", 13.864, 6.620], ["M9", 13.864, 8.620], ["M9", 13.864, 10.620], ["M9", 13.864, 12.620], ["M9", 19.864, 2.620], ["M9", 19.864, 4.620], ["M9", 19.864, 6.620], ["M9", 19.864, 8.620], ["M9", 19.864, 10.620], ["M9", 19.864, 12.620], ["M9", 7.864, 2.620], ["M9", 7.864, 4.620], ["M9", 7.864, 6.620], ["M9", 7.864, 8.620], ["M9", 7.864, 10.620], ["M9", 7.864, 12.620], ["M9", 13.864, 98.620], ["M9", 13.864, 100.620], ["M9", 13.864, 102.620], ["M9", 13.864, 104.620], ["M9", 13.864, 106.620], ["M9", 13.864, 108.620], ["M9", 19.864, 98.620], ["M9", 19.864, 100.620], ["M9", 19.864, 102.620], ["M9", 19.864, 104.620], ["M9", 19.864, 106.620], ["M9", 19.864, 108.620], ["M9", 7.864, 98.620], ["M9", 7.864, 100.620], ["M9", 7.864, 102.620], ["M9", 7.864, 104.620], ["M9", 7.864, 106.620], ["M9", 7.864, 108.620], ["M9", 55.864, 48.620], ["M9", 55.864, 50.620], ["M9", 55.864, 52.620], ["M9", 55.864, 54.620], ["M9", 55.864, 56.620], ["M9", 55.864, 58.620], ["M9", 55.864, 60.620], ["M9", 55.864, 62.620], ["M9", 61.864, 48.620], ["M9", 61.864, 50.620], ["M9", 61.864, 52.620], ["M9", 61.864, 54.620], ["M9", 61.864, 56.620], ["M9", 61.864, 58.620], ["M9", 61.864, 60.620], ["M9", 61.864, 62.620], ["M9", 67.864, 48.620], ["M9", 67.864, 50.620], ["M9", 67.864, 52.620], ["M9", 67.864, 54.620], ["M9", 67.864, 56.620], ["M9", 67.864, 58.620], ["M9", 67.864, 60.620], ["M9", 67.864, 62.620], ["M9", 109.864, 2.620], ["M9", 109.864, 4.620], ["M9", 109.864, 6.620], ["M9", 109.864, 8.620], ["M9", 109.864, 10.620], ["M9", 109.864, 12.620], ["M9", 115.864, 2.620], ["M9", 115.864, 4.620], ["M9", 115.864, 6.620], ["M9", 115.864, 8.620], ["M9", 115.864, 10.620], ["M9", 115.864, 12.620], ["M9", 109.864, 98.620], ["M9", 109.864, 100.620], ["M9", 109.864, 102.620], ["M9", 109.864, 104.620], ["M9", 109.864, 106.620], ["M9", 109.864, 108.620], ["M9", 115.864, 98.620], ["M9", 115.864, 100.620], ["M9", 115.864, 102.620], ["M9", 115.864, 104.620], ["M9", 115.864, 106.620], ["M9", 115.864, 108.620], ["M9", 157.864, 48.620], ["M9", 157.864, 50.620], ["M9", 157.864, 52.620], ["M9", 157.864, 54.620], ["M9", 157.864, 56.620], ["M9", 157.864, 58.620], ["M9", 157.864, 60.620], ["M9", 157.864, 62.620], ["M9", 163.864, 48.620], ["M9", 163.864, 50.620], ["M9", 163.864, 52.620], ["M9", 163.864, 54.620], ["M9", 163.864, 56.620], ["M9", 163.864, 58.620], ["M9", 163.864, 60.620], ["M9", 163.864, 62.620], ["M9", 169.864, 48.620], ["M9", 169.864, 50.620], ["M9", 169.864, 52.620], ["M9", 169.864, 54.620], ["M9", 169.864, 56.620], ["M9", 169.864, 58.620], ["M9", 169.864, 60.620], ["M9", 169.864, 62.620]]

# Energy a cycle in the steady window at most 5% above release 1.3's
# 120.8 pJ (108.64 mW at 1,112 ps), so 126.8 mW at 1,000 ps
[[goal]]
figure = "power_mw"
max = 126.8
