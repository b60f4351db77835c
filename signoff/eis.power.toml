# Generated (make pdn power-sources): IR feed points on M9 straps under 70 bump pads, in um.
[power]
sources.VDD = [["M9", 28.310, 3.097], ["M9", 28.310, 8.430], ["M9", 28.310, 13.763], ["M9", 76.630, 3.097], ["M9", 76.630, 8.430], ["M9", 76.630, 13.763], ["M9", 65.830, 3.097], ["M9", 65.830, 8.430], ["M9", 65.830, 13.763], ["M9", 119.830, 3.097], ["M9", 119.830, 8.430], ["M9", 119.830, 13.763], ["M9", 170.518, 3.097], ["M9", 170.518, 8.430], ["M9", 170.518, 13.763], ["M9", 224.518, 3.097], ["M9", 224.518, 8.430], ["M9", 224.518, 13.763], ["M9", 213.718, 3.097], ["M9", 213.718, 8.430], ["M9", 213.718, 13.763], ["M9", 44.230, 28.097], ["M9", 44.230, 33.430], ["M9", 44.230, 38.763], ["M9", 98.230, 28.097], ["M9", 98.230, 33.430], ["M9", 98.230, 38.763], ["M9", 87.430, 28.097], ["M9", 87.430, 33.430], ["M9", 87.430, 38.763], ["M9", 151.070, 28.097], ["M9", 151.070, 33.430], ["M9", 151.070, 38.763], ["M9", 192.118, 28.097], ["M9", 192.118, 33.430], ["M9", 192.118, 38.763], ["M9", 246.118, 28.097], ["M9", 246.118, 33.430], ["M9", 246.118, 38.763], ["M9", 28.310, 53.097], ["M9", 28.310, 58.430], ["M9", 28.310, 63.763], ["M9", 76.630, 53.097], ["M9", 76.630, 58.430], ["M9", 76.630, 63.763], ["M9", 65.830, 53.097], ["M9", 65.830, 58.430], ["M9", 65.830, 63.763], ["M9", 119.830, 53.097], ["M9", 119.830, 58.430], ["M9", 119.830, 63.763], ["M9", 170.518, 53.097], ["M9", 170.518, 58.430], ["M9", 170.518, 63.763], ["M9", 224.518, 53.097], ["M9", 224.518, 58.430], ["M9", 224.518, 63.763], ["M9", 213.718, 53.097], ["M9", 213.718, 58.430], ["M9", 213.718, 63.763], ["M9", 44.230, 78.097], ["M9", 44.230, 83.430], ["M9", 44.230, 88.763], ["M9", 98.230, 78.097], ["M9", 98.230, 83.430], ["M9", 98.230, 88.763], ["M9", 87.430, 78.097], ["M9", 87.430, 83.430], ["M9", 87.430, 88.763], ["M9", 151.070, 78.097], ["M9", 151.070, 83.430], ["M9", 151.070, 88.763], ["M9", 192.118, 78.097], ["M9", 192.118, 83.430], ["M9", 192.118, 88.763], ["M9", 246.118, 78.097], ["M9", 246.118, 83.430], ["M9", 246.118, 88.763], ["M9", 28.310, 103.097], ["M9", 28.310, 108.430], ["M9", 28.310, 113.763], ["M9", 76.630, 103.097], ["M9", 76.630, 108.430], ["M9", 76.630, 113.763], ["M9", 65.830, 103.097], ["M9", 65.830, 108.430], ["M9", 65.830, 113.763], ["M9", 119.830, 103.097], ["M9", 119.830, 108.430], ["M9", 119.830, 113.763], ["M9", 170.518, 103.097], ["M9", 170.518, 108.430], ["M9", 170.518, 113.763], ["M9", 224.518, 103.097], ["M9", 224.518, 108.430], ["M9", 224.518, 113.763], ["M9", 213.718, 103.097], ["M9", 213.718, 108.430], ["M9", 213.718, 113.763], ["M9", 44.230, 128.097], ["M9", 44.230, 133.430], ["M9", 44.230, 138.763], ["M9", 98.230, 128.097], ["M9", 98.230, 133.430], ["M9", 98.230, 138.763], ["M9", 87.430, 128.097], ["M9", 87.430, 133.430], ["M9", 87.430, 138.763], ["M9", 151.070, 128.097], ["M9", 151.070, 133.430], ["M9", 151.070, 138.763], ["M9", 192.118, 128.097], ["M9", 192.118, 133.430], ["M9", 192.118, 138.763], ["M9", 246.118, 128.097], ["M9", 246.118, 133.430], ["M9", 246.118, 138.763], ["M9", 28.310, 153.097], ["M9", 28.310, 158.430], ["M9", 28.310, 163.763], ["M9", 76.630, 153.097], ["M9", 76.630, 158.430], ["M9", 76.630, 163.763], ["M9", 65.830, 153.097], ["M9", 65.830, 158.430], ["M9", 65.830, 163.763], ["M9", 119.830, 153.097], ["M9", 119.830, 158.430], ["M9", 119.830, 163.763], ["M9", 170.518, 153.097], ["M9", 170.518, 158.430], ["M9", 170.518, 163.763], ["M9", 224.518, 153.097], ["M9", 224.518, 158.430], ["M9", 224.518, 163.763], ["M9", 213.718, 153.097], ["M9", 213.718, 158.430], ["M9", 213.718, 163.763]]
sources.VSS = [["M9", 51.830, 3.097], ["M9", 51.830, 8.430], ["M9", 51.830, 13.763], ["M9", 41.030, 3.097], ["M9", 41.030, 8.430], ["M9", 41.030, 13.763], ["M9", 95.030, 3.097], ["M9", 95.030, 8.430], ["M9", 95.030, 13.763], ["M9", 147.870, 3.097], ["M9", 147.870, 8.430], ["M9", 147.870, 13.763], ["M9", 199.718, 3.097], ["M9", 199.718, 8.430], ["M9", 199.718, 13.763], ["M9", 188.918, 3.097], ["M9", 188.918, 8.430], ["M9", 188.918, 13.763], ["M9", 242.918, 3.097], ["M9", 242.918, 8.430], ["M9", 242.918, 13.763], ["M9", 25.110, 28.097], ["M9", 25.110, 33.430], ["M9", 25.110, 38.763], ["M9", 73.430, 28.097], ["M9", 73.430, 33.430], ["M9", 73.430, 38.763], ["M9", 62.630, 28.097], ["M9", 62.630, 33.430], ["M9", 62.630, 38.763], ["M9", 126.270, 28.097], ["M9", 126.270, 33.430], ["M9", 126.270, 38.763], ["M9", 116.630, 28.097], ["M9", 116.630, 33.430], ["M9", 116.630, 38.763], ["M9", 167.318, 28.097], ["M9", 167.318, 33.430], ["M9", 167.318, 38.763], ["M9", 221.318, 28.097], ["M9", 221.318, 33.430], ["M9", 221.318, 38.763], ["M9", 51.830, 53.097], ["M9", 51.830, 58.430], ["M9", 51.830, 63.763], ["M9", 41.030, 53.097], ["M9", 41.030, 58.430], ["M9", 41.030, 63.763], ["M9", 95.030, 53.097], ["M9", 95.030, 58.430], ["M9", 95.030, 63.763], ["M9", 147.870, 53.097], ["M9", 147.870, 58.430], ["M9", 147.870, 63.763], ["M9", 199.718, 53.097], ["M9", 199.718, 58.430], ["M9", 199.718, 63.763], ["M9", 188.918, 53.097], ["M9", 188.918, 58.430], ["M9", 188.918, 63.763], ["M9", 242.918, 53.097], ["M9", 242.918, 58.430], ["M9", 242.918, 63.763], ["M9", 25.110, 78.097], ["M9", 25.110, 83.430], ["M9", 25.110, 88.763], ["M9", 73.430, 78.097], ["M9", 73.430, 83.430], ["M9", 73.430, 88.763], ["M9", 62.630, 78.097], ["M9", 62.630, 83.430], ["M9", 62.630, 88.763], ["M9", 126.270, 78.097], ["M9", 126.270, 83.430], ["M9", 126.270, 88.763], ["M9", 116.630, 78.097], ["M9", 116.630, 83.430], ["M9", 116.630, 88.763], ["M9", 167.318, 78.097], ["M9", 167.318, 83.430], ["M9", 167.318, 88.763], ["M9", 221.318, 78.097], ["M9", 221.318, 83.430], ["M9", 221.318, 88.763], ["M9", 51.830, 103.097], ["M9", 51.830, 108.430], ["M9", 51.830, 113.763], ["M9", 41.030, 103.097], ["M9", 41.030, 108.430], ["M9", 41.030, 113.763], ["M9", 95.030, 103.097], ["M9", 95.030, 108.430], ["M9", 95.030, 113.763], ["M9", 147.870, 103.097], ["M9", 147.870, 108.430], ["M9", 147.870, 113.763], ["M9", 199.718, 103.097], ["M9", 199.718, 108.430], ["M9", 199.718, 113.763], ["M9", 188.918, 103.097], ["M9", 188.918, 108.430], ["M9", 188.918, 113.763], ["M9", 242.918, 103.097], ["M9", 242.918, 108.430], ["M9", 242.918, 113.763], ["M9", 25.110, 128.097], ["M9", 25.110, 133.430], ["M9", 25.110, 138.763], ["M9", 73.430, 128.097], ["M9", 73.430, 133.430], ["M9", 73.430, 138.763], ["M9", 62.630, 128.097], ["M9", 62.630, 133.430], ["M9", 62.630, 138.763], ["M9", 126.270, 128.097], ["M9", 126.270, 133.430], ["M9", 126.270, 138.763], ["M9", 116.630, 128.097], ["M9", 116.630, 133.430], ["M9", 116.630, 138.763], ["M9", 167.318, 128.097], ["M9", 167.318, 133.430], ["M9", 167.318, 138.763], ["M9", 221.318, 128.097], ["M9", 221.318, 133.430], ["M9", 221.318, 138.763], ["M9", 51.830, 153.097], ["M9", 51.830, 158.430], ["M9", 51.830, 163.763], ["M9", 41.030, 153.097], ["M9", 41.030, 158.430], ["M9", 41.030, 163.763], ["M9", 95.030, 153.097], ["M9", 95.030, 158.430], ["M9", 95.030, 163.763], ["M9", 147.870, 153.097], ["M9", 147.870, 158.430], ["M9", 147.870, 163.763], ["M9", 199.718, 153.097], ["M9", 199.718, 158.430], ["M9", 199.718, 163.763], ["M9", 188.918, 153.097], ["M9", 188.918, 158.430], ["M9", 188.918, 163.763], ["M9", 242.918, 153.097], ["M9", 242.918, 158.430], ["M9", 242.918, 163.763]]
