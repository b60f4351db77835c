# Generated (make pdn power-sources): IR feed points on M9 straps under 70 bump pads, in um.
[power]
sources.VDD = [["M9", 28.310, 2.827], ["M9", 28.310, 8.160], ["M9", 28.310, 13.493], ["M9", 76.630, 2.827], ["M9", 76.630, 8.160], ["M9", 76.630, 13.493], ["M9", 65.830, 2.827], ["M9", 65.830, 8.160], ["M9", 65.830, 13.493], ["M9", 119.830, 2.827], ["M9", 119.830, 8.160], ["M9", 119.830, 13.493], ["M9", 170.032, 2.827], ["M9", 170.032, 8.160], ["M9", 170.032, 13.493], ["M9", 224.032, 2.827], ["M9", 224.032, 8.160], ["M9", 224.032, 13.493], ["M9", 213.232, 2.827], ["M9", 213.232, 8.160], ["M9", 213.232, 13.493], ["M9", 44.230, 27.827], ["M9", 44.230, 33.160], ["M9", 44.230, 38.493], ["M9", 98.230, 27.827], ["M9", 98.230, 33.160], ["M9", 98.230, 38.493], ["M9", 87.430, 27.827], ["M9", 87.430, 33.160], ["M9", 87.430, 38.493], ["M9", 150.530, 27.827], ["M9", 150.530, 33.160], ["M9", 150.530, 38.493], ["M9", 191.632, 27.827], ["M9", 191.632, 33.160], ["M9", 191.632, 38.493], ["M9", 245.632, 27.827], ["M9", 245.632, 33.160], ["M9", 245.632, 38.493], ["M9", 28.310, 52.827], ["M9", 28.310, 58.160], ["M9", 28.310, 63.493], ["M9", 76.630, 52.827], ["M9", 76.630, 58.160], ["M9", 76.630, 63.493], ["M9", 65.830, 52.827], ["M9", 65.830, 58.160], ["M9", 65.830, 63.493], ["M9", 119.830, 52.827], ["M9", 119.830, 58.160], ["M9", 119.830, 63.493], ["M9", 170.032, 52.827], ["M9", 170.032, 58.160], ["M9", 170.032, 63.493], ["M9", 224.032, 52.827], ["M9", 224.032, 58.160], ["M9", 224.032, 63.493], ["M9", 213.232, 52.827], ["M9", 213.232, 58.160], ["M9", 213.232, 63.493], ["M9", 44.230, 77.827], ["M9", 44.230, 83.160], ["M9", 44.230, 88.493], ["M9", 98.230, 77.827], ["M9", 98.230, 83.160], ["M9", 98.230, 88.493], ["M9", 87.430, 77.827], ["M9", 87.430, 83.160], ["M9", 87.430, 88.493], ["M9", 150.530, 77.827], ["M9", 150.530, 83.160], ["M9", 150.530, 88.493], ["M9", 191.632, 77.827], ["M9", 191.632, 83.160], ["M9", 191.632, 88.493], ["M9", 245.632, 77.827], ["M9", 245.632, 83.160], ["M9", 245.632, 88.493], ["M9", 28.310, 102.827], ["M9", 28.310, 108.160], ["M9", 28.310, 113.493], ["M9", 76.630, 102.827], ["M9", 76.630, 108.160], ["M9", 76.630, 113.493], ["M9", 65.830, 102.827], ["M9", 65.830, 108.160], ["M9", 65.830, 113.493], ["M9", 119.830, 102.827], ["M9", 119.830, 108.160], ["M9", 119.830, 113.493], ["M9", 170.032, 102.827], ["M9", 170.032, 108.160], ["M9", 170.032, 113.493], ["M9", 224.032, 102.827], ["M9", 224.032, 108.160], ["M9", 224.032, 113.493], ["M9", 213.232, 102.827], ["M9", 213.232, 108.160], ["M9", 213.232, 113.493], ["M9", 44.230, 127.827], ["M9", 44.230, 133.160], ["M9", 44.230, 138.493], ["M9", 98.230, 127.827], ["M9", 98.230, 133.160], ["M9", 98.230, 138.493], ["M9", 87.430, 127.827], ["M9", 87.430, 133.160], ["M9", 87.430, 138.493], ["M9", 150.530, 127.827], ["M9", 150.530, 133.160], ["M9", 150.530, 138.493], ["M9", 191.632, 127.827], ["M9", 191.632, 133.160], ["M9", 191.632, 138.493], ["M9", 245.632, 127.827], ["M9", 245.632, 133.160], ["M9", 245.632, 138.493], ["M9", 28.310, 152.827], ["M9", 28.310, 158.160], ["M9", 28.310, 163.493], ["M9", 76.630, 152.827], ["M9", 76.630, 158.160], ["M9", 76.630, 163.493], ["M9", 65.830, 152.827], ["M9", 65.830, 158.160], ["M9", 65.830, 163.493], ["M9", 119.830, 152.827], ["M9", 119.830, 158.160], ["M9", 119.830, 163.493], ["M9", 170.032, 152.827], ["M9", 170.032, 158.160], ["M9", 170.032, 163.493], ["M9", 224.032, 152.827], ["M9", 224.032, 158.160], ["M9", 224.032, 163.493], ["M9", 213.232, 152.827], ["M9", 213.232, 158.160], ["M9", 213.232, 163.493]]
sources.VSS = [["M9", 51.830, 2.827], ["M9", 51.830, 8.160], ["M9", 51.830, 13.493], ["M9", 41.030, 2.827], ["M9", 41.030, 8.160], ["M9", 41.030, 13.493], ["M9", 95.030, 2.827], ["M9", 95.030, 8.160], ["M9", 95.030, 13.493], ["M9", 147.330, 2.827], ["M9", 147.330, 8.160], ["M9", 147.330, 13.493], ["M9", 199.232, 2.827], ["M9", 199.232, 8.160], ["M9", 199.232, 13.493], ["M9", 188.432, 2.827], ["M9", 188.432, 8.160], ["M9", 188.432, 13.493], ["M9", 242.432, 2.827], ["M9", 242.432, 8.160], ["M9", 242.432, 13.493], ["M9", 25.110, 27.827], ["M9", 25.110, 33.160], ["M9", 25.110, 38.493], ["M9", 73.430, 27.827], ["M9", 73.430, 33.160], ["M9", 73.430, 38.493], ["M9", 62.630, 27.827], ["M9", 62.630, 33.160], ["M9", 62.630, 38.493], ["M9", 125.730, 27.827], ["M9", 125.730, 33.160], ["M9", 125.730, 38.493], ["M9", 116.630, 27.827], ["M9", 116.630, 33.160], ["M9", 116.630, 38.493], ["M9", 166.832, 27.827], ["M9", 166.832, 33.160], ["M9", 166.832, 38.493], ["M9", 220.832, 27.827], ["M9", 220.832, 33.160], ["M9", 220.832, 38.493], ["M9", 51.830, 52.827], ["M9", 51.830, 58.160], ["M9", 51.830, 63.493], ["M9", 41.030, 52.827], ["M9", 41.030, 58.160], ["M9", 41.030, 63.493], ["M9", 95.030, 52.827], ["M9", 95.030, 58.160], ["M9", 95.030, 63.493], ["M9", 147.330, 52.827], ["M9", 147.330, 58.160], ["M9", 147.330, 63.493], ["M9", 199.232, 52.827], ["M9", 199.232, 58.160], ["M9", 199.232, 63.493], ["M9", 188.432, 52.827], ["M9", 188.432, 58.160], ["M9", 188.432, 63.493], ["M9", 242.432, 52.827], ["M9", 242.432, 58.160], ["M9", 242.432, 63.493], ["M9", 25.110, 77.827], ["M9", 25.110, 83.160], ["M9", 25.110, 88.493], ["M9", 73.430, 77.827], ["M9", 73.430, 83.160], ["M9", 73.430, 88.493], ["M9", 62.630, 77.827], ["M9", 62.630, 83.160], ["M9", 62.630, 88.493], ["M9", 125.730, 77.827], ["M9", 125.730, 83.160], ["M9", 125.730, 88.493], ["M9", 116.630, 77.827], ["M9", 116.630, 83.160], ["M9", 116.630, 88.493], ["M9", 166.832, 77.827], ["M9", 166.832, 83.160], ["M9", 166.832, 88.493], ["M9", 220.832, 77.827], ["M9", 220.832, 83.160], ["M9", 220.832, 88.493], ["M9", 51.830, 102.827], ["M9", 51.830, 108.160], ["M9", 51.830, 113.493], ["M9", 41.030, 102.827], ["M9", 41.030, 108.160], ["M9", 41.030, 113.493], ["M9", 95.030, 102.827], ["M9", 95.030, 108.160], ["M9", 95.030, 113.493], ["M9", 147.330, 102.827], ["M9", 147.330, 108.160], ["M9", 147.330, 113.493], ["M9", 199.232, 102.827], ["M9", 199.232, 108.160], ["M9", 199.232, 113.493], ["M9", 188.432, 102.827], ["M9", 188.432, 108.160], ["M9", 188.432, 113.493], ["M9", 242.432, 102.827], ["M9", 242.432, 108.160], ["M9", 242.432, 113.493], ["M9", 25.110, 127.827], ["M9", 25.110, 133.160], ["M9", 25.110, 138.493], ["M9", 73.430, 127.827], ["M9", 73.430, 133.160], ["M9", 73.430, 138.493], ["M9", 62.630, 127.827], ["M9", 62.630, 133.160], ["M9", 62.630, 138.493], ["M9", 125.730, 127.827], ["M9", 125.730, 133.160], ["M9", 125.730, 138.493], ["M9", 116.630, 127.827], ["M9", 116.630, 133.160], ["M9", 116.630, 138.493], ["M9", 166.832, 127.827], ["M9", 166.832, 133.160], ["M9", 166.832, 138.493], ["M9", 220.832, 127.827], ["M9", 220.832, 133.160], ["M9", 220.832, 138.493], ["M9", 51.830, 152.827], ["M9", 51.830, 158.160], ["M9", 51.830, 163.493], ["M9", 41.030, 152.827], ["M9", 41.030, 158.160], ["M9", 41.030, 163.493], ["M9", 95.030, 152.827], ["M9", 95.030, 158.160], ["M9", 95.030, 163.493], ["M9", 147.330, 152.827], ["M9", 147.330, 158.160], ["M9", 147.330, 163.493], ["M9", 199.232, 152.827], ["M9", 199.232, 158.160], ["M9", 199.232, 163.493], ["M9", 188.432, 152.827], ["M9", 188.432, 158.160], ["M9", 188.432, 163.493], ["M9", 242.432, 152.827], ["M9", 242.432, 158.160], ["M9", 242.432, 163.493]]
