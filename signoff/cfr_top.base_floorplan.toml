# Bump feed points of the base revision

# Bumps: VDD and VSS pads alternate every 50 um in two rows, each pad fed at
# points 2 um apart on the M9 straps of its net under its 16 um square. The
# lines below are written by flow/cfr_top/pdn.tcl into power_sources.toml
# beside the base revision's database, and copied here.
[power]
sources.VDD = [["M9", 17.280, 22.240], ["M9", 17.280, 24.240], ["M9", 17.280, 26.240], ["M9", 17.280, 28.240], ["M9", 17.280, 30.240], ["M9", 17.280, 32.240], ["M9", 17.280, 34.240], ["M9", 17.280, 36.240], ["M9", 17.280, 38.240], ["M9", 23.280, 22.240], ["M9", 23.280, 24.240], ["M9", 23.280, 26.240], ["M9", 23.280, 28.240], ["M9", 23.280, 30.240], ["M9", 23.280, 32.240], ["M9", 23.280, 34.240], ["M9", 23.280, 36.240], ["M9", 23.280, 38.240], ["M9", 29.280, 22.240], ["M9", 29.280, 24.240], ["M9", 29.280, 26.240], ["M9", 29.280, 28.240], ["M9", 29.280, 30.240], ["M9", 29.280, 32.240], ["M9", 29.280, 34.240], ["M9", 29.280, 36.240], ["M9", 29.280, 38.240], ["M9", 119.280, 22.240], ["M9", 119.280, 24.240], ["M9", 119.280, 26.240], ["M9", 119.280, 28.240], ["M9", 119.280, 30.240], ["M9", 119.280, 32.240], ["M9", 119.280, 34.240], ["M9", 119.280, 36.240], ["M9", 119.280, 38.240], ["M9", 125.280, 22.240], ["M9", 125.280, 24.240], ["M9", 125.280, 26.240], ["M9", 125.280, 28.240], ["M9", 125.280, 30.240], ["M9", 125.280, 32.240], ["M9", 125.280, 34.240], ["M9", 125.280, 36.240], ["M9", 125.280, 38.240], ["M9", 131.280, 22.240], ["M9", 131.280, 24.240], ["M9", 131.280, 26.240], ["M9", 131.280, 28.240], ["M9", 131.280, 30.240], ["M9", 131.280, 32.240], ["M9", 131.280, 34.240], ["M9", 131.280, 36.240], ["M9", 131.280, 38.240], ["M9", 221.280, 22.240], ["M9", 221.280, 24.240], ["M9", 221.280, 26.240], ["M9", 221.280, 28.240], ["M9", 221.280, 30.240], ["M9", 221.280, 32.240], ["M9", 221.280, 34.240], ["M9", 221.280, 36.240], ["M9", 221.280, 38.240], ["M9", 227.280, 22.240], ["M9", 227.280, 24.240], ["M9", 227.280, 26.240], ["M9", 227.280, 28.240], ["M9", 227.280, 30.240], ["M9", 227.280, 32.240], ["M9", 227.280, 34.240], ["M9", 227.280, 36.240], ["M9", 227.280, 38.240], ["M9", 317.280, 22.240], ["M9", 317.280, 24.240], ["M9", 317.280, 26.240], ["M9", 317.280, 28.240], ["M9", 317.280, 30.240], ["M9", 317.280, 32.240], ["M9", 317.280, 34.240], ["M9", 317.280, 36.240], ["M9", 317.280, 38.240], ["M9", 323.280, 22.240], ["M9", 323.280, 24.240], ["M9", 323.280, 26.240], ["M9", 323.280, 28.240], ["M9", 323.280, 30.240], ["M9", 323.280, 32.240], ["M9", 323.280, 34.240], ["M9", 323.280, 36.240], ["M9", 323.280, 38.240], ["M9", 329.280, 22.240], ["M9", 329.280, 24.240], ["M9", 329.280, 26.240], ["M9", 329.280, 28.240], ["M9", 329.280, 30.240], ["M9", 329.280, 32.240], ["M9", 329.280, 34.240], ["M9", 329.280, 36.240], ["M9", 329.280, 38.240], ["M9", 419.280, 22.240], ["M9", 419.280, 24.240], ["M9", 419.280, 26.240], ["M9", 419.280, 28.240], ["M9", 419.280, 30.240], ["M9", 419.280, 32.240], ["M9", 419.280, 34.240], ["M9", 419.280, 36.240], ["M9", 419.280, 38.240], ["M9", 425.280, 22.240], ["M9", 425.280, 24.240], ["M9", 425.280, 26.240], ["M9", 425.280, 28.240], ["M9", 425.280, 30.240], ["M9", 425.280, 32.240], ["M9", 425.280, 34.240], ["M9", 425.280, 36.240], ["M9", 425.280, 38.240], ["M9", 431.280, 22.240], ["M9", 431.280, 24.240], ["M9", 431.280, 26.240], ["M9", 431.280, 28.240], ["M9", 431.280, 30.240], ["M9", 431.280, 32.240], ["M9", 431.280, 34.240], ["M9", 431.280, 36.240], ["M9", 431.280, 38.240], ["M9", 521.280, 22.240], ["M9", 521.280, 24.240], ["M9", 521.280, 26.240], ["M9", 521.280, 28.240], ["M9", 521.280, 30.240], ["M9", 521.280, 32.240], ["M9", 521.280, 34.240], ["M9", 521.280, 36.240], ["M9", 521.280, 38.240], ["M9", 527.280, 22.240], ["M9", 527.280, 24.240], ["M9", 527.280, 26.240], ["M9", 527.280, 28.240], ["M9", 527.280, 30.240], ["M9", 527.280, 32.240], ["M9", 527.280, 34.240], ["M9", 527.280, 36.240], ["M9", 527.280, 38.240], ["M9", 617.280, 22.240], ["M9", 617.280, 24.240], ["M9", 617.280, 26.240], ["M9", 617.280, 28.240], ["M9", 617.280, 30.240], ["M9", 617.280, 32.240], ["M9", 617.280, 34.240], ["M9", 617.280, 36.240], ["M9", 617.280, 38.240], ["M9", 623.280, 22.240], ["M9", 623.280, 24.240], ["M9", 623.280, 26.240], ["M9", 623.280, 28.240], ["M9", 623.280, 30.240], ["M9", 623.280, 32.240], ["M9", 623.280, 34.240], ["M9", 623.280, 36.240], ["M9", 623.280, 38.240], ["M9", 629.280, 22.240], ["M9", 629.280, 24.240], ["M9", 629.280, 26.240], ["M9", 629.280, 28.240], ["M9", 629.280, 30.240], ["M9", 629.280, 32.240], ["M9", 629.280, 34.240], ["M9", 629.280, 36.240], ["M9", 629.280, 38.240], ["M9", 71.280, 82.720], ["M9", 71.280, 84.720], ["M9", 71.280, 86.720], ["M9", 71.280, 88.720], ["M9", 71.280, 90.720], ["M9", 71.280, 92.720], ["M9", 71.280, 94.720], ["M9", 71.280, 96.720], ["M9", 71.280, 98.720], ["M9", 77.280, 82.720], ["M9", 77.280, 84.720], ["M9", 77.280, 86.720], ["M9", 77.280, 88.720], ["M9", 77.280, 90.720], ["M9", 77.280, 92.720], ["M9", 77.280, 94.720], ["M9", 77.280, 96.720], ["M9", 77.280, 98.720], ["M9", 167.280, 82.720], ["M9", 167.280, 84.720], ["M9", 167.280, 86.720], ["M9", 167.280, 88.720], ["M9", 167.280, 90.720], ["M9", 167.280, 92.720], ["M9", 167.280, 94.720], ["M9", 167.280, 96.720], ["M9", 167.280, 98.720], ["M9", 173.280, 82.720], ["M9", 173.280, 84.720], ["M9", 173.280, 86.720], ["M9", 173.280, 88.720], ["M9", 173.280, 90.720], ["M9", 173.280, 92.720], ["M9", 173.280, 94.720], ["M9", 173.280, 96.720], ["M9", 173.280, 98.720], ["M9", 179.280, 82.720], ["M9", 179.280, 84.720], ["M9", 179.280, 86.720], ["M9", 179.280, 88.720], ["M9", 179.280, 90.720], ["M9", 179.280, 92.720], ["M9", 179.280, 94.720], ["M9", 179.280, 96.720], ["M9", 179.280, 98.720], ["M9", 269.280, 82.720], ["M9", 269.280, 84.720], ["M9", 269.280, 86.720], ["M9", 269.280, 88.720], ["M9", 269.280, 90.720], ["M9", 269.280, 92.720], ["M9", 269.280, 94.720], ["M9", 269.280, 96.720], ["M9", 269.280, 98.720], ["M9", 275.280, 82.720], ["M9", 275.280, 84.720], ["M9", 275.280, 86.720], ["M9", 275.280, 88.720], ["M9", 275.280, 90.720], ["M9", 275.280, 92.720], ["M9", 275.280, 94.720], ["M9", 275.280, 96.720], ["M9", 275.280, 98.720], ["M9", 281.280, 82.720], ["M9", 281.280, 84.720], ["M9", 281.280, 86.720], ["M9", 281.280, 88.720], ["M9", 281.280, 90.720], ["M9", 281.280, 92.720], ["M9", 281.280, 94.720], ["M9", 281.280, 96.720], ["M9", 281.280, 98.720], ["M9", 371.280, 82.720], ["M9", 371.280, 84.720], ["M9", 371.280, 86.720], ["M9", 371.280, 88.720], ["M9", 371.280, 90.720], ["M9", 371.280, 92.720], ["M9", 371.280, 94.720], ["M9", 371.280, 96.720], ["M9", 371.280, 98.720], ["M9", 377.280, 82.720], ["M9", 377.280, 84.720], ["M9", 377.280, 86.720], ["M9", 377.280, 88.720], ["M9", 377.280, 90.720], ["M9", 377.280, 92.720], ["M9", 377.280, 94.720], ["M9", 377.280, 96.720], ["M9", 377.280, 98.720], ["M9", 467.280, 82.720], ["M9", 467.280, 84.720], ["M9", 467.280, 86.720], ["M9", 467.280, 88.720], ["M9", 467.280, 90.720], ["M9", 467.280, 92.720], ["M9", 467.280, 94.720], ["M9", 467.280, 96.720], ["M9", 467.280, 98.720], ["M9", 473.280, 82.720], ["M9", 473.280, 84.720], ["M9", 473.280, 86.720], ["M9", 473.280, 88.720], ["M9", 473.280, 90.720], ["M9", 473.280, 92.720], ["M9", 473.280, 94.720], ["M9", 473.280, 96.720], ["M9", 473.280, 98.720], ["M9", 479.280, 82.720], ["M9", 479.280, 84.720], ["M9", 479.280, 86.720], ["M9", 479.280, 88.720], ["M9", 479.280, 90.720], ["M9", 479.280, 92.720], ["M9", 479.280, 94.720], ["M9", 479.280, 96.720], ["M9", 479.280, 98.720], ["M9", 569.280, 82.720], ["M9", 569.280, 84.720], ["M9", 569.280, 86.720], ["M9", 569.280, 88.720], ["M9", 569.280, 90.720], ["M9", 569.280, 92.720], ["M9", 569.280, 94.720], ["M9", 569.280, 96.720], ["M9", 569.280, 98.720], ["M9", 575.280, 82.720], ["M9", 575.280, 84.720], ["M9", 575.280, 86.720], ["M9", 575.280, 88.720], ["M9", 575.280, 90.720], ["M9", 575.280, 92.720], ["M9", 575.280, 94.720], ["M9", 575.280, 96.720], ["M9", 575.280, 98.720], ["M9", 581.280, 82.720], ["M9", 581.280, 84.720], ["M9", 581.280, 86.720], ["M9", 581.280, 88.720], ["M9", 581.280, 90.720], ["M9", 581.280, 92.720], ["M9", 581.280, 94.720], ["M9", 581.280, 96.720], ["M9", 581.280, 98.720]]
sources.VSS = [["M9", 68.280, 22.240], ["M9", 68.280, 24.240], ["M9", 68.280, 26.240], ["M9", 68.280, 28.240], ["M9", 68.280, 30.240], ["M9", 68.280, 32.240], ["M9", 68.280, 34.240], ["M9", 68.280, 36.240], ["M9", 68.280, 38.240], ["M9", 74.280, 22.240], ["M9", 74.280, 24.240], ["M9", 74.280, 26.240], ["M9", 74.280, 28.240], ["M9", 74.280, 30.240], ["M9", 74.280, 32.240], ["M9", 74.280, 34.240], ["M9", 74.280, 36.240], ["M9", 74.280, 38.240], ["M9", 80.280, 22.240], ["M9", 80.280, 24.240], ["M9", 80.280, 26.240], ["M9", 80.280, 28.240], ["M9", 80.280, 30.240], ["M9", 80.280, 32.240], ["M9", 80.280, 34.240], ["M9", 80.280, 36.240], ["M9", 80.280, 38.240], ["M9", 170.280, 22.240], ["M9", 170.280, 24.240], ["M9", 170.280, 26.240], ["M9", 170.280, 28.240], ["M9", 170.280, 30.240], ["M9", 170.280, 32.240], ["M9", 170.280, 34.240], ["M9", 170.280, 36.240], ["M9", 170.280, 38.240], ["M9", 176.280, 22.240], ["M9", 176.280, 24.240], ["M9", 176.280, 26.240], ["M9", 176.280, 28.240], ["M9", 176.280, 30.240], ["M9", 176.280, 32.240], ["M9", 176.280, 34.240], ["M9", 176.280, 36.240], ["M9", 176.280, 38.240], ["M9", 182.280, 22.240], ["M9", 182.280, 24.240], ["M9", 182.280, 26.240], ["M9", 182.280, 28.240], ["M9", 182.280, 30.240], ["M9", 182.280, 32.240], ["M9", 182.280, 34.240], ["M9", 182.280, 36.240], ["M9", 182.280, 38.240], ["M9", 272.280, 22.240], ["M9", 272.280, 24.240], ["M9", 272.280, 26.240], ["M9", 272.280, 28.240], ["M9", 272.280, 30.240], ["M9", 272.280, 32.240], ["M9", 272.280, 34.240], ["M9", 272.280, 36.240], ["M9", 272.280, 38.240], ["M9", 278.280, 22.240], ["M9", 278.280, 24.240], ["M9", 278.280, 26.240], ["M9", 278.280, 28.240], ["M9", 278.280, 30.240], ["M9", 278.280, 32.240], ["M9", 278.280, 34.240], ["M9", 278.280, 36.240], ["M9", 278.280, 38.240], ["M9", 368.280, 22.240], ["M9", 368.280, 24.240], ["M9", 368.280, 26.240], ["M9", 368.280, 28.240], ["M9", 368.280, 30.240], ["M9", 368.280, 32.240], ["M9", 368.280, 34.240], ["M9", 368.280, 36.240], ["M9", 368.280, 38.240], ["M9", 374.280, 22.240], ["M9", 374.280, 24.240], ["M9", 374.280, 26.240], ["M9", 374.280, 28.240], ["M9", 374.280, 30.240], ["M9", 374.280, 32.240], ["M9", 374.280, 34.240], ["M9", 374.280, 36.240], ["M9", 374.280, 38.240], ["M9", 380.280, 22.240], ["M9", 380.280, 24.240], ["M9", 380.280, 26.240], ["M9", 380.280, 28.240], ["M9", 380.280, 30.240], ["M9", 380.280, 32.240], ["M9", 380.280, 34.240], ["M9", 380.280, 36.240], ["M9", 380.280, 38.240], ["M9", 470.280, 22.240], ["M9", 470.280, 24.240], ["M9", 470.280, 26.240], ["M9", 470.280, 28.240], ["M9", 470.280, 30.240], ["M9", 470.280, 32.240], ["M9", 470.280, 34.240], ["M9", 470.280, 36.240], ["M9", 470.280, 38.240], ["M9", 476.280, 22.240], ["M9", 476.280, 24.240], ["M9", 476.280, 26.240], ["M9", 476.280, 28.240], ["M9", 476.280, 30.240], ["M9", 476.280, 32.240], ["M9", 476.280, 34.240], ["M9", 476.280, 36.240], ["M9", 476.280, 38.240], ["M9", 482.280, 22.240], ["M9", 482.280, 24.240], ["M9", 482.280, 26.240], ["M9", 482.280, 28.240], ["M9", 482.280, 30.240], ["M9", 482.280, 32.240], ["M9", 482.280, 34.240], ["M9", 482.280, 36.240], ["M9", 482.280, 38.240], ["M9", 572.280, 22.240], ["M9", 572.280, 24.240], ["M9", 572.280, 26.240], ["M9", 572.280, 28.240], ["M9", 572.280, 30.240], ["M9", 572.280, 32.240], ["M9", 572.280, 34.240], ["M9", 572.280, 36.240], ["M9", 572.280, 38.240], ["M9", 578.280, 22.240], ["M9", 578.280, 24.240], ["M9", 578.280, 26.240], ["M9", 578.280, 28.240], ["M9", 578.280, 30.240], ["M9", 578.280, 32.240], ["M9", 578.280, 34.240], ["M9", 578.280, 36.240], ["M9", 578.280, 38.240], ["M9", 20.280, 82.720], ["M9", 20.280, 84.720], ["M9", 20.280, 86.720], ["M9", 20.280, 88.720], ["M9", 20.280, 90.720], ["M9", 20.280, 92.720], ["M9", 20.280, 94.720], ["M9", 20.280, 96.720], ["M9", 20.280, 98.720], ["M9", 26.280, 82.720], ["M9", 26.280, 84.720], ["M9", 26.280, 86.720], ["M9", 26.280, 88.720], ["M9", 26.280, 90.720], ["M9", 26.280, 92.720], ["M9", 26.280, 94.720], ["M9", 26.280, 96.720], ["M9", 26.280, 98.720], ["M9", 32.280, 82.720], ["M9", 32.280, 84.720], ["M9", 32.280, 86.720], ["M9", 32.280, 88.720], ["M9", 32.280, 90.720], ["M9", 32.280, 92.720], ["M9", 32.280, 94.720], ["M9", 32.280, 96.720], ["M9", 32.280, 98.720], ["M9", 122.280, 82.720], ["M9", 122.280, 84.720], ["M9", 122.280, 86.720], ["M9", 122.280, 88.720], ["M9", 122.280, 90.720], ["M9", 122.280, 92.720], ["M9", 122.280, 94.720], ["M9", 122.280, 96.720], ["M9", 122.280, 98.720], ["M9", 128.280, 82.720], ["M9", 128.280, 84.720], ["M9", 128.280, 86.720], ["M9", 128.280, 88.720], ["M9", 128.280, 90.720], ["M9", 128.280, 92.720], ["M9", 128.280, 94.720], ["M9", 128.280, 96.720], ["M9", 128.280, 98.720], ["M9", 218.280, 82.720], ["M9", 218.280, 84.720], ["M9", 218.280, 86.720], ["M9", 218.280, 88.720], ["M9", 218.280, 90.720], ["M9", 218.280, 92.720], ["M9", 218.280, 94.720], ["M9", 218.280, 96.720], ["M9", 218.280, 98.720], ["M9", 224.280, 82.720], ["M9", 224.280, 84.720], ["M9", 224.280, 86.720], ["M9", 224.280, 88.720], ["M9", 224.280, 90.720], ["M9", 224.280, 92.720], ["M9", 224.280, 94.720], ["M9", 224.280, 96.720], ["M9", 224.280, 98.720], ["M9", 230.280, 82.720], ["M9", 230.280, 84.720], ["M9", 230.280, 86.720], ["M9", 230.280, 88.720], ["M9", 230.280, 90.720], ["M9", 230.280, 92.720], ["M9", 230.280, 94.720], ["M9", 230.280, 96.720], ["M9", 230.280, 98.720], ["M9", 320.280, 82.720], ["M9", 320.280, 84.720], ["M9", 320.280, 86.720], ["M9", 320.280, 88.720], ["M9", 320.280, 90.720], ["M9", 320.280, 92.720], ["M9", 320.280, 94.720], ["M9", 320.280, 96.720], ["M9", 320.280, 98.720], ["M9", 326.280, 82.720], ["M9", 326.280, 84.720], ["M9", 326.280, 86.720], ["M9", 326.280, 88.720], ["M9", 326.280, 90.720], ["M9", 326.280, 92.720], ["M9", 326.280, 94.720], ["M9", 326.280, 96.720], ["M9", 326.280, 98.720], ["M9", 332.280, 82.720], ["M9", 332.280, 84.720], ["M9", 332.280, 86.720], ["M9", 332.280, 88.720], ["M9", 332.280, 90.720], ["M9", 332.280, 92.720], ["M9", 332.280, 94.720], ["M9", 332.280, 96.720], ["M9", 332.280, 98.720], ["M9", 422.280, 82.720], ["M9", 422.280, 84.720], ["M9", 422.280, 86.720], ["M9", 422.280, 88.720], ["M9", 422.280, 90.720], ["M9", 422.280, 92.720], ["M9", 422.280, 94.720], ["M9", 422.280, 96.720], ["M9", 422.280, 98.720], ["M9", 428.280, 82.720], ["M9", 428.280, 84.720], ["M9", 428.280, 86.720], ["M9", 428.280, 88.720], ["M9", 428.280, 90.720], ["M9", 428.280, 92.720], ["M9", 428.280, 94.720], ["M9", 428.280, 96.720], ["M9", 428.280, 98.720], ["M9", 518.280, 82.720], ["M9", 518.280, 84.720], ["M9", 518.280, 86.720], ["M9", 518.280, 88.720], ["M9", 518.280, 90.720], ["M9", 518.280, 92.720], ["M9", 518.280, 94.720], ["M9", 518.280, 96.720], ["M9", 518.280, 98.720], ["M9", 524.280, 82.720], ["M9", 524.280, 84.720], ["M9", 524.280, 86.720], ["M9", 524.280, 88.720], ["M9", 524.280, 90.720], ["M9", 524.280, 92.720], ["M9", 524.280, 94.720], ["M9", 524.280, 96.720], ["M9", 524.280, 98.720], ["M9", 530.280, 82.720], ["M9", 530.280, 84.720], ["M9", 530.280, 86.720], ["M9", 530.280, 88.720], ["M9", 530.280, 90.720], ["M9", 530.280, 92.720], ["M9", 530.280, 94.720], ["M9", 530.280, 96.720], ["M9", 530.280, 98.720], ["M9", 620.280, 82.720], ["M9", 620.280, 84.720], ["M9", 620.280, 86.720], ["M9", 620.280, 88.720], ["M9", 620.280, 90.720], ["M9", 620.280, 92.720], ["M9", 620.280, 94.720], ["M9", 620.280, 96.720], ["M9", 620.280, 98.720], ["M9", 626.280, 82.720], ["M9", 626.280, 84.720], ["M9", 626.280, 86.720], ["M9", 626.280, 88.720], ["M9", 626.280, 90.720], ["M9", 626.280, 92.720], ["M9", 626.280, 94.720], ["M9", 626.280, 96.720], ["M9", 626.280, 98.720], ["M9", 632.280, 82.720], ["M9", 632.280, 84.720], ["M9", 632.280, 86.720], ["M9", 632.280, 88.720], ["M9", 632.280, 90.720], ["M9", 632.280, 92.720], ["M9", 632.280, 94.720], ["M9", 632.280, 96.720], ["M9", 632.280, 98.720]]
