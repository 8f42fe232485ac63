include = ["signoff/koshi_iex_b.limits.toml", "signoff/koshi_iex.common.toml"]
design = "design.json"
patience = 3

# Outline B is signed off under the design's own name in its own build
# tree; make handoff writes its views renamed to koshi_iex_b.
[files]
synth = "build/synth/koshi_iex.v"
def = "build/b/flow/6_final.def"
gds = "build/b/flow/6_final.gds"

# Supply bumps on the chip's 50 um grid with a column 3.192 um inside the
# west edge and a row 12.64 um inside the south edge: four columns and three
# rows, VDD and VSS alternating, each fed at points every 2 um on the M9
# straps under the part of its 16 um pad over the block. The lines are
# generated: copied from reports/bump_sources.toml of the flow's IR stage.
[power]
sources.VDD = [["M9", 4.864, 55.640], ["M9", 4.864, 57.640], ["M9", 4.864, 59.640], ["M9", 4.864, 61.640], ["M9", 4.864, 63.640], ["M9", 4.864, 65.640], ["M9", 4.864, 67.640], ["M9", 4.864, 69.640], ["M9", 10.864, 55.640], ["M9", 10.864, 57.640], ["M9", 10.864, 59.640], ["M9", 10.864, 61.640], ["M9", 10.864, 63.640], ["M9", 10.864, 65.640], ["M9", 10.864, 67.640], ["M9", 10.864, 69.640], ["M9", 46.864, 5.640], ["M9", 46.864, 7.640], ["M9", 46.864, 9.640], ["M9", 46.864, 11.640], ["M9", 46.864, 13.640], ["M9", 46.864, 15.640], ["M9", 46.864, 17.640], ["M9", 46.864, 19.640], ["M9", 52.864, 5.640], ["M9", 52.864, 7.640], ["M9", 52.864, 9.640], ["M9", 52.864, 11.640], ["M9", 52.864, 13.640], ["M9", 52.864, 15.640], ["M9", 52.864, 17.640], ["M9", 52.864, 19.640], ["M9", 58.864, 5.640], ["M9", 58.864, 7.640], ["M9", 58.864, 9.640], ["M9", 58.864, 11.640], ["M9", 58.864, 13.640], ["M9", 58.864, 15.640], ["M9", 58.864, 17.640], ["M9", 58.864, 19.640], ["M9", 46.864, 105.640], ["M9", 46.864, 107.640], ["M9", 46.864, 109.640], ["M9", 46.864, 111.640], ["M9", 46.864, 113.640], ["M9", 46.864, 115.640], ["M9", 46.864, 117.640], ["M9", 46.864, 119.640], ["M9", 52.864, 105.640], ["M9", 52.864, 107.640], ["M9", 52.864, 109.640], ["M9", 52.864, 111.640], ["M9", 52.864, 113.640], ["M9", 52.864, 115.640], ["M9", 52.864, 117.640], ["M9", 52.864, 119.640], ["M9", 58.864, 105.640], ["M9", 58.864, 107.640], ["M9", 58.864, 109.640], ["M9", 58.864, 111.640], ["M9", 58.864, 113.640], ["M9", 58.864, 115.640], ["M9", 58.864, 117.640], ["M9", 58.864, 119.640], ["M9", 106.864, 55.640], ["M9", 106.864, 57.640], ["M9", 106.864, 59.640], ["M9", 106.864, 61.640], ["M9", 106.864, 63.640], ["M9", 106.864, 65.640], ["M9", 106.864, 67.640], ["M9", 106.864, 69.640], ["M9", 100.864, 55.640], ["M9", 100.864, 57.640], ["M9", 100.864, 59.640], ["M9", 100.864, 61.640], ["M9", 100.864, 63.640], ["M9", 100.864, 65.640], ["M9", 100.864, 67.640], ["M9", 100.864, 69.640], ["M9", 148.864, 5.640], ["M9", 148.864, 7.640], ["M9", 148.864, 9.640], ["M9", 148.864, 11.640], ["M9", 148.864, 13.640], ["M9", 148.864, 15.640], ["M9", 148.864, 17.640], ["M9", 148.864, 19.640], ["M9", 154.864, 5.640], ["M9", 154.864, 7.640], ["M9", 154.864, 9.640], ["M9", 154.864, 11.640], ["M9", 154.864, 13.640], ["M9", 154.864, 15.640], ["M9", 154.864, 17.640], ["M9", 154.864, 19.640], ["M9", 148.864, 105.640], ["M9", 148.864, 107.640], ["M9", 148.864, 109.640], ["M9", 148.864, 111.640], ["M9", 148.864, 113.640], ["M9", 148.864, 115.640], ["M9", 148.864, 117.640], ["M9", 148.864, 119.640], ["M9", 154.864, 105.640], ["M9", 154.864, 107.640], ["M9", 154.864, 109.640], ["M9", 154.864, 111.640], ["M9", 154.864, 113.640], ["M9", 154.864, 115.640], ["M9", 154.864, 117.640], ["M9", 154.864, 119.640]]
sources.VSS = [["M9", 7.864, 5.640], ["M9", 7.864, 7.640], ["M9", 7.864, 9.640], ["M9", 7.864, 11.640], ["M9", 7.864, 13.640], ["M9", 7.864, 15.640], ["M9", 7.864, 17.640], ["M9", 7.864, 19.640], ["M9", 1.864, 5.640], ["M9", 1.864, 7.640], ["M9", 1.864, 9.640], ["M9", 1.864, 11.640], ["M9", 1.864, 13.640], ["M9", 1.864, 15.640], ["M9", 1.864, 17.640], ["M9", 1.864, 19.640], ["M9", 7.864, 105.640], ["M9", 7.864, 107.640], ["M9", 7.864, 109.640], ["M9", 7.864, 111.640], ["M9", 7.864, 113.640], ["M9", 7.864, 115.640], ["M9", 7.864, 117.640], ["M9", 7.864, 119.640], ["M9", 1.864, 105.640], ["M9", 1.864, 107.640], ["M9", 1.864, 109.640], ["M9", 1.864, 111.640], ["M9", 1.864, 113.640], ["M9", 1.864, 115.640], ["M9", 1.864, 117.640], ["M9", 1.864, 119.640], ["M9", 49.864, 55.640], ["M9", 49.864, 57.640], ["M9", 49.864, 59.640], ["M9", 49.864, 61.640], ["M9", 49.864, 63.640], ["M9", 49.864, 65.640], ["M9", 49.864, 67.640], ["M9", 49.864, 69.640], ["M9", 55.864, 55.640], ["M9", 55.864, 57.640], ["M9", 55.864, 59.640], ["M9", 55.864, 61.640], ["M9", 55.864, 63.640], ["M9", 55.864, 65.640], ["M9", 55.864, 67.640], ["M9", 55.864, 69.640], ["M9", 103.864, 5.640], ["M9", 103.864, 7.640], ["M9", 103.864, 9.640], ["M9", 103.864, 11.640], ["M9", 103.864, 13.640], ["M9", 103.864, 15.640], ["M9", 103.864, 17.640], ["M9", 103.864, 19.640], ["M9", 109.864, 5.640], ["M9", 109.864, 7.640], ["M9", 109.864, 9.640], ["M9", 109.864, 11.640], ["M9", 109.864, 13.640], ["M9", 109.864, 15.640], ["M9", 109.864, 17.640], ["M9", 109.864, 19.640], ["M9", 97.864, 5.640], ["M9", 97.864, 7.640], ["M9", 97.864, 9.640], ["M9", 97.864, 11.640], ["M9", 97.864, 13.640], ["M9", 97.864, 15.640], ["M9", 97.864, 17.640], ["M9", 97.864, 19.640], ["M9", 103.864, 105.640], ["M9", 103.864, 107.640], ["M9", 103.864, 109.640], ["M9", 103.864, 111.640], ["M9", 103.864, 113.640], ["M9", 103.864, 115.640], ["M9", 103.864, 117.640], ["M9", 103.864, 119.640], ["M9", 109.864, 105.640], ["M9", 109.864, 107.640], ["M9", 109.864, 109.640], ["M9", 109.864, 111.640], ["M9", 109.864, 113.640], ["M9", 109.864, 115.640], ["M9", 109.864, 117.640], ["M9", 109.864, 119.640], ["M9", 97.864, 105.640], ["M9", 97.864, 107.640], ["M9", 97.864, 109.640], ["M9", 97.864, 111.640], ["M9", 97.864, 113.640], ["M9", 97.864, 115.640], ["M9", 97.864, 117.640], ["M9", 97.864, 119.640], ["M9", 145.864, 55.640], ["M9", 145.864, 57.640], ["M9", 145.864, 59.640], ["M9", 145.864, 61.640], ["M9", 145.864, 63.640], ["M9", 145.864, 65.640], ["M9", 145.864, 67.640], ["M9", 145.864, 69.640], ["M9", 151.864, 55.640], ["M9", 151.864, 57.640], ["M9", 151.864, 59.640], ["M9", 151.864, 61.640], ["M9", 151.864, 63.640], ["M9", 151.864, 65.640], ["M9", 151.864, 67.640], ["M9", 151.864, 69.640]]

# Power in the window at most 3% above outline A's 121.55 mW under the same
# limits (run 27), and within release 1.4's 126.8 mW
[[goal]]
figure = "power_mw"
max = 125.2
