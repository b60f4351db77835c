# Generated (make pdn power-sources): IR feed points on M9 straps under 60 bump pads, in um.
[power]
sources.VDD = [["M9", 28.310, 15.057], ["M9", 28.310, 20.390], ["M9", 28.310, 25.723], ["M9", 76.630, 15.057], ["M9", 76.630, 20.390], ["M9", 76.630, 25.723], ["M9", 65.830, 15.057], ["M9", 65.830, 20.390], ["M9", 65.830, 25.723], ["M9", 119.830, 15.057], ["M9", 119.830, 20.390], ["M9", 119.830, 25.723], ["M9", 169.762, 15.057], ["M9", 169.762, 20.390], ["M9", 169.762, 25.723], ["M9", 223.762, 15.057], ["M9", 223.762, 20.390], ["M9", 223.762, 25.723], ["M9", 212.962, 15.057], ["M9", 212.962, 20.390], ["M9", 212.962, 25.723], ["M9", 44.230, 40.057], ["M9", 44.230, 45.390], ["M9", 44.230, 50.723], ["M9", 98.230, 40.057], ["M9", 98.230, 45.390], ["M9", 98.230, 50.723], ["M9", 87.430, 40.057], ["M9", 87.430, 45.390], ["M9", 87.430, 50.723], ["M9", 150.314, 40.057], ["M9", 150.314, 45.390], ["M9", 150.314, 50.723], ["M9", 191.362, 40.057], ["M9", 191.362, 45.390], ["M9", 191.362, 50.723], ["M9", 245.362, 40.057], ["M9", 245.362, 45.390], ["M9", 245.362, 50.723], ["M9", 28.310, 65.057], ["M9", 28.310, 70.390], ["M9", 28.310, 75.723], ["M9", 76.630, 65.057], ["M9", 76.630, 70.390], ["M9", 76.630, 75.723], ["M9", 65.830, 65.057], ["M9", 65.830, 70.390], ["M9", 65.830, 75.723], ["M9", 119.830, 65.057], ["M9", 119.830, 70.390], ["M9", 119.830, 75.723], ["M9", 169.762, 65.057], ["M9", 169.762, 70.390], ["M9", 169.762, 75.723], ["M9", 223.762, 65.057], ["M9", 223.762, 70.390], ["M9", 223.762, 75.723], ["M9", 212.962, 65.057], ["M9", 212.962, 70.390], ["M9", 212.962, 75.723], ["M9", 44.230, 90.057], ["M9", 44.230, 95.390], ["M9", 44.230, 100.723], ["M9", 98.230, 90.057], ["M9", 98.230, 95.390], ["M9", 98.230, 100.723], ["M9", 87.430, 90.057], ["M9", 87.430, 95.390], ["M9", 87.430, 100.723], ["M9", 150.314, 90.057], ["M9", 150.314, 95.390], ["M9", 150.314, 100.723], ["M9", 191.362, 90.057], ["M9", 191.362, 95.390], ["M9", 191.362, 100.723], ["M9", 245.362, 90.057], ["M9", 245.362, 95.390], ["M9", 245.362, 100.723], ["M9", 28.310, 115.057], ["M9", 28.310, 120.390], ["M9", 28.310, 125.723], ["M9", 76.630, 115.057], ["M9", 76.630, 120.390], ["M9", 76.630, 125.723], ["M9", 65.830, 115.057], ["M9", 65.830, 120.390], ["M9", 65.830, 125.723], ["M9", 119.830, 115.057], ["M9", 119.830, 120.390], ["M9", 119.830, 125.723], ["M9", 169.762, 115.057], ["M9", 169.762, 120.390], ["M9", 169.762, 125.723], ["M9", 223.762, 115.057], ["M9", 223.762, 120.390], ["M9", 223.762, 125.723], ["M9", 212.962, 115.057], ["M9", 212.962, 120.390], ["M9", 212.962, 125.723], ["M9", 44.230, 140.057], ["M9", 44.230, 145.390], ["M9", 44.230, 150.723], ["M9", 98.230, 140.057], ["M9", 98.230, 145.390], ["M9", 98.230, 150.723], ["M9", 87.430, 140.057], ["M9", 87.430, 145.390], ["M9", 87.430, 150.723], ["M9", 150.314, 140.057], ["M9", 150.314, 145.390], ["M9", 150.314, 150.723], ["M9", 191.362, 140.057], ["M9", 191.362, 145.390], ["M9", 191.362, 150.723], ["M9", 245.362, 140.057], ["M9", 245.362, 145.390], ["M9", 245.362, 150.723]]
sources.VSS = [["M9", 41.030, 15.057], ["M9", 41.030, 20.390], ["M9", 41.030, 25.723], ["M9", 95.030, 15.057], ["M9", 95.030, 20.390], ["M9", 95.030, 25.723], ["M9", 147.114, 15.057], ["M9", 147.114, 20.390], ["M9", 147.114, 25.723], ["M9", 198.962, 15.057], ["M9", 198.962, 20.390], ["M9", 198.962, 25.723], ["M9", 188.162, 15.057], ["M9", 188.162, 20.390], ["M9", 188.162, 25.723], ["M9", 242.162, 15.057], ["M9", 242.162, 20.390], ["M9", 242.162, 25.723], ["M9", 25.110, 40.057], ["M9", 25.110, 45.390], ["M9", 25.110, 50.723], ["M9", 73.430, 40.057], ["M9", 73.430, 45.390], ["M9", 73.430, 50.723], ["M9", 62.630, 40.057], ["M9", 62.630, 45.390], ["M9", 62.630, 50.723], ["M9", 125.514, 40.057], ["M9", 125.514, 45.390], ["M9", 125.514, 50.723], ["M9", 116.630, 40.057], ["M9", 116.630, 45.390], ["M9", 116.630, 50.723], ["M9", 166.562, 40.057], ["M9", 166.562, 45.390], ["M9", 166.562, 50.723], ["M9", 220.562, 40.057], ["M9", 220.562, 45.390], ["M9", 220.562, 50.723], ["M9", 41.030, 65.057], ["M9", 41.030, 70.390], ["M9", 41.030, 75.723], ["M9", 95.030, 65.057], ["M9", 95.030, 70.390], ["M9", 95.030, 75.723], ["M9", 147.114, 65.057], ["M9", 147.114, 70.390], ["M9", 147.114, 75.723], ["M9", 198.962, 65.057], ["M9", 198.962, 70.390], ["M9", 198.962, 75.723], ["M9", 188.162, 65.057], ["M9", 188.162, 70.390], ["M9", 188.162, 75.723], ["M9", 242.162, 65.057], ["M9", 242.162, 70.390], ["M9", 242.162, 75.723], ["M9", 25.110, 90.057], ["M9", 25.110, 95.390], ["M9", 25.110, 100.723], ["M9", 73.430, 90.057], ["M9", 73.430, 95.390], ["M9", 73.430, 100.723], ["M9", 62.630, 90.057], ["M9", 62.630, 95.390], ["M9", 62.630, 100.723], ["M9", 125.514, 90.057], ["M9", 125.514, 95.390], ["M9", 125.514, 100.723], ["M9", 116.630, 90.057], ["M9", 116.630, 95.390], ["M9", 116.630, 100.723], ["M9", 166.562, 90.057], ["M9", 166.562, 95.390], ["M9", 166.562, 100.723], ["M9", 220.562, 90.057], ["M9", 220.562, 95.390], ["M9", 220.562, 100.723], ["M9", 41.030, 115.057], ["M9", 41.030, 120.390], ["M9", 41.030, 125.723], ["M9", 95.030, 115.057], ["M9", 95.030, 120.390], ["M9", 95.030, 125.723], ["M9", 147.114, 115.057], ["M9", 147.114, 120.390], ["M9", 147.114, 125.723], ["M9", 198.962, 115.057], ["M9", 198.962, 120.390], ["M9", 198.962, 125.723], ["M9", 188.162, 115.057], ["M9", 188.162, 120.390], ["M9", 188.162, 125.723], ["M9", 242.162, 115.057], ["M9", 242.162, 120.390], ["M9", 242.162, 125.723], ["M9", 25.110, 140.057], ["M9", 25.110, 145.390], ["M9", 25.110, 150.723], ["M9", 73.430, 140.057], ["M9", 73.430, 145.390], ["M9", 73.430, 150.723], ["M9", 62.630, 140.057], ["M9", 62.630, 145.390], ["M9", 62.630, 150.723], ["M9", 125.514, 140.057], ["M9", 125.514, 145.390], ["M9", 125.514, 150.723], ["M9", 116.630, 140.057], ["M9", 116.630, 145.390], ["M9", 116.630, 150.723], ["M9", 166.562, 140.057], ["M9", 166.562, 145.390], ["M9", 166.562, 150.723], ["M9", 220.562, 140.057], ["M9", 220.562, 145.390], ["M9", 220.562, 150.723]]
