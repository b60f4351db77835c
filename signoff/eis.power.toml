# Generated (make pdn power-sources): IR feed points on M9 straps under 70 bump pads, in um.
[power]
sources.VDD = [["M9", 28.310, 2.827], ["M9", 28.310, 8.160], ["M9", 28.310, 13.493], ["M9", 76.630, 2.827], ["M9", 76.630, 8.160], ["M9", 76.630, 13.493], ["M9", 65.830, 2.827], ["M9", 65.830, 8.160], ["M9", 65.830, 13.493], ["M9", 119.830, 2.827], ["M9", 119.830, 8.160], ["M9", 119.830, 13.493], ["M9", 170.086, 2.827], ["M9", 170.086, 8.160], ["M9", 170.086, 13.493], ["M9", 224.086, 2.827], ["M9", 224.086, 8.160], ["M9", 224.086, 13.493], ["M9", 213.286, 2.827], ["M9", 213.286, 8.160], ["M9", 213.286, 13.493], ["M9", 44.230, 27.827], ["M9", 44.230, 33.160], ["M9", 44.230, 38.493], ["M9", 98.230, 27.827], ["M9", 98.230, 33.160], ["M9", 98.230, 38.493], ["M9", 87.430, 27.827], ["M9", 87.430, 33.160], ["M9", 87.430, 38.493], ["M9", 150.530, 27.827], ["M9", 150.530, 33.160], ["M9", 150.530, 38.493], ["M9", 191.686, 27.827], ["M9", 191.686, 33.160], ["M9", 191.686, 38.493], ["M9", 245.686, 27.827], ["M9", 245.686, 33.160], ["M9", 245.686, 38.493], ["M9", 28.310, 52.827], ["M9", 28.310, 58.160], ["M9", 28.310, 63.493], ["M9", 76.630, 52.827], ["M9", 76.630, 58.160], ["M9", 76.630, 63.493], ["M9", 65.830, 52.827], ["M9", 65.830, 58.160], ["M9", 65.830, 63.493], ["M9", 119.830, 52.827], ["M9", 119.830, 58.160], ["M9", 119.830, 63.493], ["M9", 170.086, 52.827], ["M9", 170.086, 58.160], ["M9", 170.086, 63.493], ["M9", 224.086, 52.827], ["M9", 224.086, 58.160], ["M9", 224.086, 63.493], ["M9", 213.286, 52.827], ["M9", 213.286, 58.160], ["M9", 213.286, 63.493], ["M9", 44.230, 77.827], ["M9", 44.230, 83.160], ["M9", 44.230, 88.493], ["M9", 98.230, 77.827], ["M9", 98.230, 83.160], ["M9", 98.230, 88.493], ["M9", 87.430, 77.827], ["M9", 87.430, 83.160], ["M9", 87.430, 88.493], ["M9", 150.530, 77.827], ["M9", 150.530, 83.160], ["M9", 150.530, 88.493], ["M9", 191.686, 77.827], ["M9", 191.686, 83.160], ["M9", 191.686, 88.493], ["M9", 245.686, 77.827], ["M9", 245.686, 83.160], ["M9", 245.686, 88.493], ["M9", 28.310, 102.827], ["M9", 28.310, 108.160], ["M9", 28.310, 113.493], ["M9", 76.630, 102.827], ["M9", 76.630, 108.160], ["M9", 76.630, 113.493], ["M9", 65.830, 102.827], ["M9", 65.830, 108.160], ["M9", 65.830, 113.493], ["M9", 119.830, 102.827], ["M9", 119.830, 108.160], ["M9", 119.830, 113.493], ["M9", 170.086, 102.827], ["M9", 170.086, 108.160], ["M9", 170.086, 113.493], ["M9", 224.086, 102.827], ["M9", 224.086, 108.160], ["M9", 224.086, 113.493], ["M9", 213.286, 102.827], ["M9", 213.286, 108.160], ["M9", 213.286, 113.493], ["M9", 44.230, 127.827], ["M9", 44.230, 133.160], ["M9", 44.230, 138.493], ["M9", 98.230, 127.827], ["M9", 98.230, 133.160], ["M9", 98.230, 138.493], ["M9", 87.430, 127.827], ["M9", 87.430, 133.160], ["M9", 87.430, 138.493], ["M9", 150.530, 127.827], ["M9", 150.530, 133.160], ["M9", 150.530, 138.493], ["M9", 191.686, 127.827], ["M9", 191.686, 133.160], ["M9", 191.686, 138.493], ["M9", 245.686, 127.827], ["M9", 245.686, 133.160], ["M9", 245.686, 138.493], ["M9", 28.310, 152.827], ["M9", 28.310, 158.160], ["M9", 28.310, 163.493], ["M9", 76.630, 152.827], ["M9", 76.630, 158.160], ["M9", 76.630, 163.493], ["M9", 65.830, 152.827], ["M9", 65.830, 158.160], ["M9", 65.830, 163.493], ["M9", 119.830, 152.827], ["M9", 119.830, 158.160], ["M9", 119.830, 163.493], ["M9", 170.086, 152.827], ["M9", 170.086, 158.160], ["M9", 170.086, 163.493], ["M9", 224.086, 152.827], ["M9", 224.086, 158.160], ["M9", 224.086, 163.493], ["M9", 213.286, 152.827], ["M9", 213.286, 158.160], ["M9", 213.286, 163.493]]
sources.VSS = [["M9", 51.830, 2.827], ["M9", 51.830, 8.160], ["M9", 51.830, 13.493], ["M9", 41.030, 2.827], ["M9", 41.030, 8.160], ["M9", 41.030, 13.493], ["M9", 95.030, 2.827], ["M9", 95.030, 8.160], ["M9", 95.030, 13.493], ["M9", 147.330, 2.827], ["M9", 147.330, 8.160], ["M9", 147.330, 13.493], ["M9", 199.286, 2.827], ["M9", 199.286, 8.160], ["M9", 199.286, 13.493], ["M9", 188.486, 2.827], ["M9", 188.486, 8.160], ["M9", 188.486, 13.493], ["M9", 242.486, 2.827], ["M9", 242.486, 8.160], ["M9", 242.486, 13.493], ["M9", 25.110, 27.827], ["M9", 25.110, 33.160], ["M9", 25.110, 38.493], ["M9", 73.430, 27.827], ["M9", 73.430, 33.160], ["M9", 73.430, 38.493], ["M9", 62.630, 27.827], ["M9", 62.630, 33.160], ["M9", 62.630, 38.493], ["M9", 125.730, 27.827], ["M9", 125.730, 33.160], ["M9", 125.730, 38.493], ["M9", 116.630, 27.827], ["M9", 116.630, 33.160], ["M9", 116.630, 38.493], ["M9", 166.886, 27.827], ["M9", 166.886, 33.160], ["M9", 166.886, 38.493], ["M9", 220.886, 27.827], ["M9", 220.886, 33.160], ["M9", 220.886, 38.493], ["M9", 51.830, 52.827], ["M9", 51.830, 58.160], ["M9", 51.830, 63.493], ["M9", 41.030, 52.827], ["M9", 41.030, 58.160], ["M9", 41.030, 63.493], ["M9", 95.030, 52.827], ["M9", 95.030, 58.160], ["M9", 95.030, 63.493], ["M9", 147.330, 52.827], ["M9", 147.330, 58.160], ["M9", 147.330, 63.493], ["M9", 199.286, 52.827], ["M9", 199.286, 58.160], ["M9", 199.286, 63.493], ["M9", 188.486, 52.827], ["M9", 188.486, 58.160], ["M9", 188.486, 63.493], ["M9", 242.486, 52.827], ["M9", 242.486, 58.160], ["M9", 242.486, 63.493], ["M9", 25.110, 77.827], ["M9", 25.110, 83.160], ["M9", 25.110, 88.493], ["M9", 73.430, 77.827], ["M9", 73.430, 83.160], ["M9", 73.430, 88.493], ["M9", 62.630, 77.827], ["M9", 62.630, 83.160], ["M9", 62.630, 88.493], ["M9", 125.730, 77.827], ["M9", 125.730, 83.160], ["M9", 125.730, 88.493], ["M9", 116.630, 77.827], ["M9", 116.630, 83.160], ["M9", 116.630, 88.493], ["M9", 166.886, 77.827], ["M9", 166.886, 83.160], ["M9", 166.886, 88.493], ["M9", 220.886, 77.827], ["M9", 220.886, 83.160], ["M9", 220.886, 88.493], ["M9", 51.830, 102.827], ["M9", 51.830, 108.160], ["M9", 51.830, 113.493], ["M9", 41.030, 102.827], ["M9", 41.030, 108.160], ["M9", 41.030, 113.493], ["M9", 95.030, 102.827], ["M9", 95.030, 108.160], ["M9", 95.030, 113.493], ["M9", 147.330, 102.827], ["M9", 147.330, 108.160], ["M9", 147.330, 113.493], ["M9", 199.286, 102.827], ["M9", 199.286, 108.160], ["M9", 199.286, 113.493], ["M9", 188.486, 102.827], ["M9", 188.486, 108.160], ["M9", 188.486, 113.493], ["M9", 242.486, 102.827], ["M9", 242.486, 108.160], ["M9", 242.486, 113.493], ["M9", 25.110, 127.827], ["M9", 25.110, 133.160], ["M9", 25.110, 138.493], ["M9", 73.430, 127.827], ["M9", 73.430, 133.160], ["M9", 73.430, 138.493], ["M9", 62.630, 127.827], ["M9", 62.630, 133.160], ["M9", 62.630, 138.493], ["M9", 125.730, 127.827], ["M9", 125.730, 133.160], ["M9", 125.730, 138.493], ["M9", 116.630, 127.827], ["M9", 116.630, 133.160], ["M9", 116.630, 138.493], ["M9", 166.886, 127.827], ["M9", 166.886, 133.160], ["M9", 166.886, 138.493], ["M9", 220.886, 127.827], ["M9", 220.886, 133.160], ["M9", 220.886, 138.493], ["M9", 51.830, 152.827], ["M9", 51.830, 158.160], ["M9", 51.830, 163.493], ["M9", 41.030, 152.827], ["M9", 41.030, 158.160], ["M9", 41.030, 163.493], ["M9", 95.030, 152.827], ["M9", 95.030, 158.160], ["M9", 95.030, 163.493], ["M9", 147.330, 152.827], ["M9", 147.330, 158.160], ["M9", 147.330, 163.493], ["M9", 199.286, 152.827], ["M9", 199.286, 158.160], ["M9", 199.286, 163.493], ["M9", 188.486, 152.827], ["M9", 188.486, 158.160], ["M9", 188.486, 163.493], ["M9", 242.486, 152.827], ["M9", 242.486, 158.160], ["M9", 242.486, 163.493]]
