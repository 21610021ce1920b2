# Bump feed points of the top grid, written by flow/pdn_kepel_chk.tcl
[power]
sources.VDD = [["M7", 27.016, 20.000], ["M7", 24.328, 20.000], ["M7", 21.640, 20.000], ["M7", 18.952, 20.000], ["M7", 16.264, 20.000], ["M7", 13.576, 20.000], ["M7", 107.656, 20.000], ["M7", 104.968, 20.000], ["M7", 102.280, 20.000], ["M7", 99.592, 20.000], ["M7", 96.904, 20.000], ["M7", 94.216, 20.000], ["M7", 185.608, 20.000], ["M7", 182.920, 20.000], ["M7", 180.232, 20.000], ["M7", 177.544, 20.000], ["M7", 174.856, 20.000], ["M7", 172.168, 20.000], ["M7", 266.248, 20.000], ["M7", 263.560, 20.000], ["M7", 260.872, 20.000], ["M7", 258.184, 20.000], ["M7", 255.496, 20.000], ["M7", 252.808, 20.000], ["M7", 346.888, 20.000], ["M7", 344.200, 20.000], ["M7", 341.512, 20.000], ["M7", 338.824, 20.000], ["M7", 336.136, 20.000], ["M7", 333.448, 20.000], ["M7", 427.528, 20.000], ["M7", 424.840, 20.000], ["M7", 422.152, 20.000], ["M7", 419.464, 20.000], ["M7", 416.776, 20.000], ["M7", 414.088, 20.000], ["M7", 505.480, 20.000], ["M7", 502.792, 20.000], ["M7", 500.104, 20.000], ["M7", 497.416, 20.000], ["M7", 494.728, 20.000], ["M7", 492.040, 20.000], ["M7", 586.120, 20.000], ["M7", 583.432, 20.000], ["M7", 580.744, 20.000], ["M7", 578.056, 20.000], ["M7", 575.368, 20.000], ["M7", 572.680, 20.000], ["M7", 67.336, 60.000], ["M7", 64.648, 60.000], ["M7", 61.960, 60.000], ["M7", 59.272, 60.000], ["M7", 56.584, 60.000], ["M7", 53.896, 60.000], ["M7", 147.976, 60.000], ["M7", 145.288, 60.000], ["M7", 142.600, 60.000], ["M7", 139.912, 60.000], ["M7", 137.224, 60.000], ["M7", 134.536, 60.000], ["M7", 225.928, 60.000], ["M7", 223.240, 60.000], ["M7", 220.552, 60.000], ["M7", 217.864, 60.000], ["M7", 215.176, 60.000], ["M7", 212.488, 60.000], ["M7", 306.568, 60.000], ["M7", 303.880, 60.000], ["M7", 301.192, 60.000], ["M7", 298.504, 60.000], ["M7", 295.816, 60.000], ["M7", 293.128, 60.000], ["M7", 387.208, 60.000], ["M7", 384.520, 60.000], ["M7", 381.832, 60.000], ["M7", 379.144, 60.000], ["M7", 376.456, 60.000], ["M7", 373.768, 60.000], ["M7", 467.848, 60.000], ["M7", 465.160, 60.000], ["M7", 462.472, 60.000], ["M7", 459.784, 60.000], ["M7", 457.096, 60.000], ["M7", 454.408, 60.000], ["M7", 545.800, 60.000], ["M7", 543.112, 60.000], ["M7", 540.424, 60.000], ["M7", 537.736, 60.000], ["M7", 535.048, 60.000], ["M7", 532.360, 60.000], ["M7", 27.016, 100.000], ["M7", 24.328, 100.000], ["M7", 21.640, 100.000], ["M7", 18.952, 100.000], ["M7", 16.264, 100.000], ["M7", 13.576, 100.000], ["M7", 107.656, 100.000], ["M7", 104.968, 100.000], ["M7", 102.280, 100.000], ["M7", 99.592, 100.000], ["M7", 96.904, 100.000], ["M7", 94.216, 100.000], ["M7", 185.608, 100.000], ["M7", 182.920, 100.000], ["M7", 180.232, 100.000], ["M7", 177.544, 100.000], ["M7", 174.856, 100.000], ["M7", 172.168, 100.000], ["M7", 266.248, 100.000], ["M7", 263.560, 100.000], ["M7", 260.872, 100.000], ["M7", 258.184, 100.000], ["M7", 255.496, 100.000], ["M7", 252.808, 100.000], ["M7", 346.888, 100.000], ["M7", 344.200, 100.000], ["M7", 341.512, 100.000], ["M7", 338.824, 100.000], ["M7", 336.136, 100.000], ["M7", 333.448, 100.000], ["M7", 427.528, 100.000], ["M7", 424.840, 100.000], ["M7", 422.152, 100.000], ["M7", 419.464, 100.000], ["M7", 416.776, 100.000], ["M7", 414.088, 100.000], ["M7", 505.480, 100.000], ["M7", 502.792, 100.000], ["M7", 500.104, 100.000], ["M7", 497.416, 100.000], ["M7", 494.728, 100.000], ["M7", 492.040, 100.000], ["M7", 586.120, 100.000], ["M7", 583.432, 100.000], ["M7", 580.744, 100.000], ["M7", 578.056, 100.000], ["M7", 575.368, 100.000], ["M7", 572.680, 100.000], ["M7", 67.336, 140.000], ["M7", 64.648, 140.000], ["M7", 61.960, 140.000], ["M7", 59.272, 140.000], ["M7", 56.584, 140.000], ["M7", 53.896, 140.000], ["M7", 147.976, 140.000], ["M7", 145.288, 140.000], ["M7", 142.600, 140.000], ["M7", 139.912, 140.000], ["M7", 137.224, 140.000], ["M7", 134.536, 140.000], ["M7", 225.928, 140.000], ["M7", 223.240, 140.000], ["M7", 220.552, 140.000], ["M7", 217.864, 140.000], ["M7", 215.176, 140.000], ["M7", 212.488, 140.000], ["M7", 306.568, 140.000], ["M7", 303.880, 140.000], ["M7", 301.192, 140.000], ["M7", 298.504, 140.000], ["M7", 295.816, 140.000], ["M7", 293.128, 140.000], ["M7", 387.208, 140.000], ["M7", 384.520, 140.000], ["M7", 381.832, 140.000], ["M7", 379.144, 140.000], ["M7", 376.456, 140.000], ["M7", 373.768, 140.000], ["M7", 467.848, 140.000], ["M7", 465.160, 140.000], ["M7", 462.472, 140.000], ["M7", 459.784, 140.000], ["M7", 457.096, 140.000], ["M7", 454.408, 140.000], ["M7", 545.800, 140.000], ["M7", 543.112, 140.000], ["M7", 540.424, 140.000], ["M7", 537.736, 140.000], ["M7", 535.048, 140.000], ["M7", 532.360, 140.000], ["M7", 27.016, 180.000], ["M7", 24.328, 180.000], ["M7", 21.640, 180.000], ["M7", 18.952, 180.000], ["M7", 16.264, 180.000], ["M7", 13.576, 180.000], ["M7", 107.656, 180.000], ["M7", 104.968, 180.000], ["M7", 102.280, 180.000], ["M7", 99.592, 180.000], ["M7", 96.904, 180.000], ["M7", 94.216, 180.000], ["M7", 185.608, 180.000], ["M7", 182.920, 180.000], ["M7", 180.232, 180.000], ["M7", 177.544, 180.000], ["M7", 174.856, 180.000], ["M7", 172.168, 180.000], ["M7", 266.248, 180.000], ["M7", 263.560, 180.000], ["M7", 260.872, 180.000], ["M7", 258.184, 180.000], ["M7", 255.496, 180.000], ["M7", 252.808, 180.000], ["M7", 346.888, 180.000], ["M7", 344.200, 180.000], ["M7", 341.512, 180.000], ["M7", 338.824, 180.000], ["M7", 336.136, 180.000], ["M7", 333.448, 180.000], ["M7", 427.528, 180.000], ["M7", 424.840, 180.000], ["M7", 422.152, 180.000], ["M7", 419.464, 180.000], ["M7", 416.776, 180.000], ["M7", 414.088, 180.000], ["M7", 505.480, 180.000], ["M7", 502.792, 180.000], ["M7", 500.104, 180.000], ["M7", 497.416, 180.000], ["M7", 494.728, 180.000], ["M7", 492.040, 180.000], ["M7", 586.120, 180.000], ["M7", 583.432, 180.000], ["M7", 580.744, 180.000], ["M7", 578.056, 180.000], ["M7", 575.368, 180.000], ["M7", 572.680, 180.000], ["M7", 67.336, 220.000], ["M7", 64.648, 220.000], ["M7", 61.960, 220.000], ["M7", 59.272, 220.000], ["M7", 56.584, 220.000], ["M7", 53.896, 220.000], ["M7", 147.976, 220.000], ["M7", 145.288, 220.000], ["M7", 142.600, 220.000], ["M7", 139.912, 220.000], ["M7", 137.224, 220.000], ["M7", 134.536, 220.000], ["M7", 225.928, 220.000], ["M7", 223.240, 220.000], ["M7", 220.552, 220.000], ["M7", 217.864, 220.000], ["M7", 215.176, 220.000], ["M7", 212.488, 220.000], ["M7", 306.568, 220.000], ["M7", 303.880, 220.000], ["M7", 301.192, 220.000], ["M7", 298.504, 220.000], ["M7", 295.816, 220.000], ["M7", 293.128, 220.000], ["M7", 387.208, 220.000], ["M7", 384.520, 220.000], ["M7", 381.832, 220.000], ["M7", 379.144, 220.000], ["M7", 376.456, 220.000], ["M7", 373.768, 220.000], ["M7", 467.848, 220.000], ["M7", 465.160, 220.000], ["M7", 462.472, 220.000], ["M7", 459.784, 220.000], ["M7", 457.096, 220.000], ["M7", 454.408, 220.000], ["M7", 545.800, 220.000], ["M7", 543.112, 220.000], ["M7", 540.424, 220.000], ["M7", 537.736, 220.000], ["M7", 535.048, 220.000], ["M7", 532.360, 220.000], ["M7", 27.016, 260.000], ["M7", 24.328, 260.000], ["M7", 21.640, 260.000], ["M7", 18.952, 260.000], ["M7", 16.264, 260.000], ["M7", 13.576, 260.000], ["M7", 107.656, 260.000], ["M7", 104.968, 260.000], ["M7", 102.280, 260.000], ["M7", 99.592, 260.000], ["M7", 96.904, 260.000], ["M7", 94.216, 260.000], ["M7", 185.608, 260.000], ["M7", 182.920, 260.000], ["M7", 180.232, 260.000], ["M7", 177.544, 260.000], ["M7", 174.856, 260.000], ["M7", 172.168, 260.000], ["M7", 266.248, 260.000], ["M7", 263.560, 260.000], ["M7", 260.872, 260.000], ["M7", 258.184, 260.000], ["M7", 255.496, 260.000], ["M7", 252.808, 260.000], ["M7", 346.888, 260.000], ["M7", 344.200, 260.000], ["M7", 341.512, 260.000], ["M7", 338.824, 260.000], ["M7", 336.136, 260.000], ["M7", 333.448, 260.000], ["M7", 427.528, 260.000], ["M7", 424.840, 260.000], ["M7", 422.152, 260.000], ["M7", 419.464, 260.000], ["M7", 416.776, 260.000], ["M7", 414.088, 260.000], ["M7", 505.480, 260.000], ["M7", 502.792, 260.000], ["M7", 500.104, 260.000], ["M7", 497.416, 260.000], ["M7", 494.728, 260.000], ["M7", 492.040, 260.000], ["M7", 586.120, 260.000], ["M7", 583.432, 260.000], ["M7", 580.744, 260.000], ["M7", 578.056, 260.000], ["M7", 575.368, 260.000], ["M7", 572.680, 260.000], ["M7", 67.336, 300.000], ["M7", 64.648, 300.000], ["M7", 61.960, 300.000], ["M7", 59.272, 300.000], ["M7", 56.584, 300.000], ["M7", 53.896, 300.000], ["M7", 147.976, 300.000], ["M7", 145.288, 300.000], ["M7", 142.600, 300.000], ["M7", 139.912, 300.000], ["M7", 137.224, 300.000], ["M7", 134.536, 300.000], ["M7", 225.928, 300.000], ["M7", 223.240, 300.000], ["M7", 220.552, 300.000], ["M7", 217.864, 300.000], ["M7", 215.176, 300.000], ["M7", 212.488, 300.000], ["M7", 306.568, 300.000], ["M7", 303.880, 300.000], ["M7", 301.192, 300.000], ["M7", 298.504, 300.000], ["M7", 295.816, 300.000], ["M7", 293.128, 300.000], ["M7", 387.208, 300.000], ["M7", 384.520, 300.000], ["M7", 381.832, 300.000], ["M7", 379.144, 300.000], ["M7", 376.456, 300.000], ["M7", 373.768, 300.000], ["M7", 467.848, 300.000], ["M7", 465.160, 300.000], ["M7", 462.472, 300.000], ["M7", 459.784, 300.000], ["M7", 457.096, 300.000], ["M7", 454.408, 300.000], ["M7", 545.800, 300.000], ["M7", 543.112, 300.000], ["M7", 540.424, 300.000], ["M7", 537.736, 300.000], ["M7", 535.048, 300.000], ["M7", 532.360, 300.000], ["M7", 27.016, 340.000], ["M7", 24.328, 340.000], ["M7", 21.640, 340.000], ["M7", 18.952, 340.000], ["M7", 16.264, 340.000], ["M7", 13.576, 340.000], ["M7", 107.656, 340.000], ["M7", 104.968, 340.000], ["M7", 102.280, 340.000], ["M7", 99.592, 340.000], ["M7", 96.904, 340.000], ["M7", 94.216, 340.000], ["M7", 185.608, 340.000], ["M7", 182.920, 340.000], ["M7", 180.232, 340.000], ["M7", 177.544, 340.000], ["M7", 174.856, 340.000], ["M7", 172.168, 340.000], ["M7", 266.248, 340.000], ["M7", 263.560, 340.000], ["M7", 260.872, 340.000], ["M7", 258.184, 340.000], ["M7", 255.496, 340.000], ["M7", 252.808, 340.000], ["M7", 346.888, 340.000], ["M7", 344.200, 340.000], ["M7", 341.512, 340.000], ["M7", 338.824, 340.000], ["M7", 336.136, 340.000], ["M7", 333.448, 340.000], ["M7", 427.528, 340.000], ["M7", 424.840, 340.000], ["M7", 422.152, 340.000], ["M7", 419.464, 340.000], ["M7", 416.776, 340.000], ["M7", 414.088, 340.000], ["M7", 505.480, 340.000], ["M7", 502.792, 340.000], ["M7", 500.104, 340.000], ["M7", 497.416, 340.000], ["M7", 494.728, 340.000], ["M7", 492.040, 340.000], ["M7", 586.120, 340.000], ["M7", 583.432, 340.000], ["M7", 580.744, 340.000], ["M7", 578.056, 340.000], ["M7", 575.368, 340.000], ["M7", 572.680, 340.000]]
sources.VSS = [["M7", 65.992, 20.000], ["M7", 63.304, 20.000], ["M7", 60.616, 20.000], ["M7", 57.928, 20.000], ["M7", 55.240, 20.000], ["M7", 52.552, 20.000], ["M7", 146.632, 20.000], ["M7", 143.944, 20.000], ["M7", 141.256, 20.000], ["M7", 138.568, 20.000], ["M7", 135.880, 20.000], ["M7", 133.192, 20.000], ["M7", 227.272, 20.000], ["M7", 224.584, 20.000], ["M7", 221.896, 20.000], ["M7", 219.208, 20.000], ["M7", 216.520, 20.000], ["M7", 213.832, 20.000], ["M7", 307.912, 20.000], ["M7", 305.224, 20.000], ["M7", 302.536, 20.000], ["M7", 299.848, 20.000], ["M7", 297.160, 20.000], ["M7", 294.472, 20.000], ["M7", 385.864, 20.000], ["M7", 383.176, 20.000], ["M7", 380.488, 20.000], ["M7", 377.800, 20.000], ["M7", 375.112, 20.000], ["M7", 372.424, 20.000], ["M7", 466.504, 20.000], ["M7", 463.816, 20.000], ["M7", 461.128, 20.000], ["M7", 458.440, 20.000], ["M7", 455.752, 20.000], ["M7", 453.064, 20.000], ["M7", 547.144, 20.000], ["M7", 544.456, 20.000], ["M7", 541.768, 20.000], ["M7", 539.080, 20.000], ["M7", 536.392, 20.000], ["M7", 533.704, 20.000], ["M7", 25.672, 60.000], ["M7", 22.984, 60.000], ["M7", 20.296, 60.000], ["M7", 17.608, 60.000], ["M7", 14.920, 60.000], ["M7", 12.232, 60.000], ["M7", 106.312, 60.000], ["M7", 103.624, 60.000], ["M7", 100.936, 60.000], ["M7", 98.248, 60.000], ["M7", 95.560, 60.000], ["M7", 92.872, 60.000], ["M7", 186.952, 60.000], ["M7", 184.264, 60.000], ["M7", 181.576, 60.000], ["M7", 178.888, 60.000], ["M7", 176.200, 60.000], ["M7", 173.512, 60.000], ["M7", 267.592, 60.000], ["M7", 264.904, 60.000], ["M7", 262.216, 60.000], ["M7", 259.528, 60.000], ["M7", 256.840, 60.000], ["M7", 254.152, 60.000], ["M7", 345.544, 60.000], ["M7", 342.856, 60.000], ["M7", 340.168, 60.000], ["M7", 337.480, 60.000], ["M7", 334.792, 60.000], ["M7", 332.104, 60.000], ["M7", 426.184, 60.000], ["M7", 423.496, 60.000], ["M7", 420.808, 60.000], ["M7", 418.120, 60.000], ["M7", 415.432, 60.000], ["M7", 412.744, 60.000], ["M7", 506.824, 60.000], ["M7", 504.136, 60.000], ["M7", 501.448, 60.000], ["M7", 498.760, 60.000], ["M7", 496.072, 60.000], ["M7", 493.384, 60.000], ["M7", 587.464, 60.000], ["M7", 584.776, 60.000], ["M7", 582.088, 60.000], ["M7", 579.400, 60.000], ["M7", 576.712, 60.000], ["M7", 574.024, 60.000], ["M7", 65.992, 100.000], ["M7", 63.304, 100.000], ["M7", 60.616, 100.000], ["M7", 57.928, 100.000], ["M7", 55.240, 100.000], ["M7", 52.552, 100.000], ["M7", 146.632, 100.000], ["M7", 143.944, 100.000], ["M7", 141.256, 100.000], ["M7", 138.568, 100.000], ["M7", 135.880, 100.000], ["M7", 133.192, 100.000], ["M7", 227.272, 100.000], ["M7", 224.584, 100.000], ["M7", 221.896, 100.000], ["M7", 219.208, 100.000], ["M7", 216.520, 100.000], ["M7", 213.832, 100.000], ["M7", 307.912, 100.000], ["M7", 305.224, 100.000], ["M7", 302.536, 100.000], ["M7", 299.848, 100.000], ["M7", 297.160, 100.000], ["M7", 294.472, 100.000], ["M7", 385.864, 100.000], ["M7", 383.176, 100.000], ["M7", 380.488, 100.000], ["M7", 377.800, 100.000], ["M7", 375.112, 100.000], ["M7", 372.424, 100.000], ["M7", 466.504, 100.000], ["M7", 463.816, 100.000], ["M7", 461.128, 100.000], ["M7", 458.440, 100.000], ["M7", 455.752, 100.000], ["M7", 453.064, 100.000], ["M7", 547.144, 100.000], ["M7", 544.456, 100.000], ["M7", 541.768, 100.000], ["M7", 539.080, 100.000], ["M7", 536.392, 100.000], ["M7", 533.704, 100.000], ["M7", 25.672, 140.000], ["M7", 22.984, 140.000], ["M7", 20.296, 140.000], ["M7", 17.608, 140.000], ["M7", 14.920, 140.000], ["M7", 12.232, 140.000], ["M7", 106.312, 140.000], ["M7", 103.624, 140.000], ["M7", 100.936, 140.000], ["M7", 98.248, 140.000], ["M7", 95.560, 140.000], ["M7", 92.872, 140.000], ["M7", 186.952, 140.000], ["M7", 184.264, 140.000], ["M7", 181.576, 140.000], ["M7", 178.888, 140.000], ["M7", 176.200, 140.000], ["M7", 173.512, 140.000], ["M7", 267.592, 140.000], ["M7", 264.904, 140.000], ["M7", 262.216, 140.000], ["M7", 259.528, 140.000], ["M7", 256.840, 140.000], ["M7", 254.152, 140.000], ["M7", 345.544, 140.000], ["M7", 342.856, 140.000], ["M7", 340.168, 140.000], ["M7", 337.480, 140.000], ["M7", 334.792, 140.000], ["M7", 332.104, 140.000], ["M7", 426.184, 140.000], ["M7", 423.496, 140.000], ["M7", 420.808, 140.000], ["M7", 418.120, 140.000], ["M7", 415.432, 140.000], ["M7", 412.744, 140.000], ["M7", 506.824, 140.000], ["M7", 504.136, 140.000], ["M7", 501.448, 140.000], ["M7", 498.760, 140.000], ["M7", 496.072, 140.000], ["M7", 493.384, 140.000], ["M7", 587.464, 140.000], ["M7", 584.776, 140.000], ["M7", 582.088, 140.000], ["M7", 579.400, 140.000], ["M7", 576.712, 140.000], ["M7", 574.024, 140.000], ["M7", 65.992, 180.000], ["M7", 63.304, 180.000], ["M7", 60.616, 180.000], ["M7", 57.928, 180.000], ["M7", 55.240, 180.000], ["M7", 52.552, 180.000], ["M7", 146.632, 180.000], ["M7", 143.944, 180.000], ["M7", 141.256, 180.000], ["M7", 138.568, 180.000], ["M7", 135.880, 180.000], ["M7", 133.192, 180.000], ["M7", 227.272, 180.000], ["M7", 224.584, 180.000], ["M7", 221.896, 180.000], ["M7", 219.208, 180.000], ["M7", 216.520, 180.000], ["M7", 213.832, 180.000], ["M7", 307.912, 180.000], ["M7", 305.224, 180.000], ["M7", 302.536, 180.000], ["M7", 299.848, 180.000], ["M7", 297.160, 180.000], ["M7", 294.472, 180.000], ["M7", 385.864, 180.000], ["M7", 383.176, 180.000], ["M7", 380.488, 180.000], ["M7", 377.800, 180.000], ["M7", 375.112, 180.000], ["M7", 372.424, 180.000], ["M7", 466.504, 180.000], ["M7", 463.816, 180.000], ["M7", 461.128, 180.000], ["M7", 458.440, 180.000], ["M7", 455.752, 180.000], ["M7", 453.064, 180.000], ["M7", 547.144, 180.000], ["M7", 544.456, 180.000], ["M7", 541.768, 180.000], ["M7", 539.080, 180.000], ["M7", 536.392, 180.000], ["M7", 533.704, 180.000], ["M7", 25.672, 220.000], ["M7", 22.984, 220.000], ["M7", 20.296, 220.000], ["M7", 17.608, 220.000], ["M7", 14.920, 220.000], ["M7", 12.232, 220.000], ["M7", 106.312, 220.000], ["M7", 103.624, 220.000], ["M7", 100.936, 220.000], ["M7", 98.248, 220.000], ["M7", 95.560, 220.000], ["M7", 92.872, 220.000], ["M7", 186.952, 220.000], ["M7", 184.264, 220.000], ["M7", 181.576, 220.000], ["M7", 178.888, 220.000], ["M7", 176.200, 220.000], ["M7", 173.512, 220.000], ["M7", 267.592, 220.000], ["M7", 264.904, 220.000], ["M7", 262.216, 220.000], ["M7", 259.528, 220.000], ["M7", 256.840, 220.000], ["M7", 254.152, 220.000], ["M7", 345.544, 220.000], ["M7", 342.856, 220.000], ["M7", 340.168, 220.000], ["M7", 337.480, 220.000], ["M7", 334.792, 220.000], ["M7", 332.104, 220.000], ["M7", 426.184, 220.000], ["M7", 423.496, 220.000], ["M7", 420.808, 220.000], ["M7", 418.120, 220.000], ["M7", 415.432, 220.000], ["M7", 412.744, 220.000], ["M7", 506.824, 220.000], ["M7", 504.136, 220.000], ["M7", 501.448, 220.000], ["M7", 498.760, 220.000], ["M7", 496.072, 220.000], ["M7", 493.384, 220.000], ["M7", 587.464, 220.000], ["M7", 584.776, 220.000], ["M7", 582.088, 220.000], ["M7", 579.400, 220.000], ["M7", 576.712, 220.000], ["M7", 574.024, 220.000], ["M7", 65.992, 260.000], ["M7", 63.304, 260.000], ["M7", 60.616, 260.000], ["M7", 57.928, 260.000], ["M7", 55.240, 260.000], ["M7", 52.552, 260.000], ["M7", 146.632, 260.000], ["M7", 143.944, 260.000], ["M7", 141.256, 260.000], ["M7", 138.568, 260.000], ["M7", 135.880, 260.000], ["M7", 133.192, 260.000], ["M7", 227.272, 260.000], ["M7", 224.584, 260.000], ["M7", 221.896, 260.000], ["M7", 219.208, 260.000], ["M7", 216.520, 260.000], ["M7", 213.832, 260.000], ["M7", 307.912, 260.000], ["M7", 305.224, 260.000], ["M7", 302.536, 260.000], ["M7", 299.848, 260.000], ["M7", 297.160, 260.000], ["M7", 294.472, 260.000], ["M7", 385.864, 260.000], ["M7", 383.176, 260.000], ["M7", 380.488, 260.000], ["M7", 377.800, 260.000], ["M7", 375.112, 260.000], ["M7", 372.424, 260.000], ["M7", 466.504, 260.000], ["M7", 463.816, 260.000], ["M7", 461.128, 260.000], ["M7", 458.440, 260.000], ["M7", 455.752, 260.000], ["M7", 453.064, 260.000], ["M7", 547.144, 260.000], ["M7", 544.456, 260.000], ["M7", 541.768, 260.000], ["M7", 539.080, 260.000], ["M7", 536.392, 260.000], ["M7", 533.704, 260.000], ["M7", 25.672, 300.000], ["M7", 22.984, 300.000], ["M7", 20.296, 300.000], ["M7", 17.608, 300.000], ["M7", 14.920, 300.000], ["M7", 12.232, 300.000], ["M7", 106.312, 300.000], ["M7", 103.624, 300.000], ["M7", 100.936, 300.000], ["M7", 98.248, 300.000], ["M7", 95.560, 300.000], ["M7", 92.872, 300.000], ["M7", 186.952, 300.000], ["M7", 184.264, 300.000], ["M7", 181.576, 300.000], ["M7", 178.888, 300.000], ["M7", 176.200, 300.000], ["M7", 173.512, 300.000], ["M7", 267.592, 300.000], ["M7", 264.904, 300.000], ["M7", 262.216, 300.000], ["M7", 259.528, 300.000], ["M7", 256.840, 300.000], ["M7", 254.152, 300.000], ["M7", 345.544, 300.000], ["M7", 342.856, 300.000], ["M7", 340.168, 300.000], ["M7", 337.480, 300.000], ["M7", 334.792, 300.000], ["M7", 332.104, 300.000], ["M7", 426.184, 300.000], ["M7", 423.496, 300.000], ["M7", 420.808, 300.000], ["M7", 418.120, 300.000], ["M7", 415.432, 300.000], ["M7", 412.744, 300.000], ["M7", 506.824, 300.000], ["M7", 504.136, 300.000], ["M7", 501.448, 300.000], ["M7", 498.760, 300.000], ["M7", 496.072, 300.000], ["M7", 493.384, 300.000], ["M7", 587.464, 300.000], ["M7", 584.776, 300.000], ["M7", 582.088, 300.000], ["M7", 579.400, 300.000], ["M7", 576.712, 300.000], ["M7", 574.024, 300.000], ["M7", 65.992, 340.000], ["M7", 63.304, 340.000], ["M7", 60.616, 340.000], ["M7", 57.928, 340.000], ["M7", 55.240, 340.000], ["M7", 52.552, 340.000], ["M7", 146.632, 340.000], ["M7", 143.944, 340.000], ["M7", 141.256, 340.000], ["M7", 138.568, 340.000], ["M7", 135.880, 340.000], ["M7", 133.192, 340.000], ["M7", 227.272, 340.000], ["M7", 224.584, 340.000], ["M7", 221.896, 340.000], ["M7", 219.208, 340.000], ["M7", 216.520, 340.000], ["M7", 213.832, 340.000], ["M7", 307.912, 340.000], ["M7", 305.224, 340.000], ["M7", 302.536, 340.000], ["M7", 299.848, 340.000], ["M7", 297.160, 340.000], ["M7", 294.472, 340.000], ["M7", 385.864, 340.000], ["M7", 383.176, 340.000], ["M7", 380.488, 340.000], ["M7", 377.800, 340.000], ["M7", 375.112, 340.000], ["M7", 372.424, 340.000], ["M7", 466.504, 340.000], ["M7", 463.816, 340.000], ["M7", 461.128, 340.000], ["M7", 458.440, 340.000], ["M7", 455.752, 340.000], ["M7", 453.064, 340.000], ["M7", 547.144, 340.000], ["M7", 544.456, 340.000], ["M7", 541.768, 340.000], ["M7", 539.080, 340.000], ["M7", 536.392, 340.000], ["M7", 533.704, 340.000]]
sources.VDDPLL = [["M5", 302.748, 339.200]]
