# Generated (make pdn power-sources): IR feed points on M9 straps under 70 bump pads, in um.
[power]
sources.VDD = [["M9", 28.310, 2.692], ["M9", 28.310, 8.025], ["M9", 28.310, 13.358], ["M9", 76.630, 2.692], ["M9", 76.630, 8.025], ["M9", 76.630, 13.358], ["M9", 65.830, 2.692], ["M9", 65.830, 8.025], ["M9", 65.830, 13.358], ["M9", 119.830, 2.692], ["M9", 119.830, 8.025], ["M9", 119.830, 13.358], ["M9", 170.032, 2.692], ["M9", 170.032, 8.025], ["M9", 170.032, 13.358], ["M9", 224.032, 2.692], ["M9", 224.032, 8.025], ["M9", 224.032, 13.358], ["M9", 213.232, 2.692], ["M9", 213.232, 8.025], ["M9", 213.232, 13.358], ["M9", 44.230, 27.692], ["M9", 44.230, 33.025], ["M9", 44.230, 38.358], ["M9", 98.230, 27.692], ["M9", 98.230, 33.025], ["M9", 98.230, 38.358], ["M9", 87.430, 27.692], ["M9", 87.430, 33.025], ["M9", 87.430, 38.358], ["M9", 150.422, 27.692], ["M9", 150.422, 33.025], ["M9", 150.422, 38.358], ["M9", 191.632, 27.692], ["M9", 191.632, 33.025], ["M9", 191.632, 38.358], ["M9", 245.632, 27.692], ["M9", 245.632, 33.025], ["M9", 245.632, 38.358], ["M9", 28.310, 52.692], ["M9", 28.310, 58.025], ["M9", 28.310, 63.358], ["M9", 76.630, 52.692], ["M9", 76.630, 58.025], ["M9", 76.630, 63.358], ["M9", 65.830, 52.692], ["M9", 65.830, 58.025], ["M9", 65.830, 63.358], ["M9", 119.830, 52.692], ["M9", 119.830, 58.025], ["M9", 119.830, 63.358], ["M9", 170.032, 52.692], ["M9", 170.032, 58.025], ["M9", 170.032, 63.358], ["M9", 224.032, 52.692], ["M9", 224.032, 58.025], ["M9", 224.032, 63.358], ["M9", 213.232, 52.692], ["M9", 213.232, 58.025], ["M9", 213.232, 63.358], ["M9", 44.230, 77.692], ["M9", 44.230, 83.025], ["M9", 44.230, 88.358], ["M9", 98.230, 77.692], ["M9", 98.230, 83.025], ["M9", 98.230, 88.358], ["M9", 87.430, 77.692], ["M9", 87.430, 83.025], ["M9", 87.430, 88.358], ["M9", 150.422, 77.692], ["M9", 150.422, 83.025], ["M9", 150.422, 88.358], ["M9", 191.632, 77.692], ["M9", 191.632, 83.025], ["M9", 191.632, 88.358], ["M9", 245.632, 77.692], ["M9", 245.632, 83.025], ["M9", 245.632, 88.358], ["M9", 28.310, 102.692], ["M9", 28.310, 108.025], ["M9", 28.310, 113.358], ["M9", 76.630, 102.692], ["M9", 76.630, 108.025], ["M9", 76.630, 113.358], ["M9", 65.830, 102.692], ["M9", 65.830, 108.025], ["M9", 65.830, 113.358], ["M9", 119.830, 102.692], ["M9", 119.830, 108.025], ["M9", 119.830, 113.358], ["M9", 170.032, 102.692], ["M9", 170.032, 108.025], ["M9", 170.032, 113.358], ["M9", 224.032, 102.692], ["M9", 224.032, 108.025], ["M9", 224.032, 113.358], ["M9", 213.232, 102.692], ["M9", 213.232, 108.025], ["M9", 213.232, 113.358], ["M9", 44.230, 127.692], ["M9", 44.230, 133.025], ["M9", 44.230, 138.358], ["M9", 98.230, 127.692], ["M9", 98.230, 133.025], ["M9", 98.230, 138.358], ["M9", 87.430, 127.692], ["M9", 87.430, 133.025], ["M9", 87.430, 138.358], ["M9", 150.422, 127.692], ["M9", 150.422, 133.025], ["M9", 150.422, 138.358], ["M9", 191.632, 127.692], ["M9", 191.632, 133.025], ["M9", 191.632, 138.358], ["M9", 245.632, 127.692], ["M9", 245.632, 133.025], ["M9", 245.632, 138.358], ["M9", 28.310, 152.692], ["M9", 28.310, 158.025], ["M9", 28.310, 163.358], ["M9", 76.630, 152.692], ["M9", 76.630, 158.025], ["M9", 76.630, 163.358], ["M9", 65.830, 152.692], ["M9", 65.830, 158.025], ["M9", 65.830, 163.358], ["M9", 119.830, 152.692], ["M9", 119.830, 158.025], ["M9", 119.830, 163.358], ["M9", 170.032, 152.692], ["M9", 170.032, 158.025], ["M9", 170.032, 163.358], ["M9", 224.032, 152.692], ["M9", 224.032, 158.025], ["M9", 224.032, 163.358], ["M9", 213.232, 152.692], ["M9", 213.232, 158.025], ["M9", 213.232, 163.358]]
sources.VSS = [["M9", 51.830, 2.692], ["M9", 51.830, 8.025], ["M9", 51.830, 13.358], ["M9", 41.030, 2.692], ["M9", 41.030, 8.025], ["M9", 41.030, 13.358], ["M9", 95.030, 2.692], ["M9", 95.030, 8.025], ["M9", 95.030, 13.358], ["M9", 147.222, 2.692], ["M9", 147.222, 8.025], ["M9", 147.222, 13.358], ["M9", 199.232, 2.692], ["M9", 199.232, 8.025], ["M9", 199.232, 13.358], ["M9", 188.432, 2.692], ["M9", 188.432, 8.025], ["M9", 188.432, 13.358], ["M9", 242.432, 2.692], ["M9", 242.432, 8.025], ["M9", 242.432, 13.358], ["M9", 25.110, 27.692], ["M9", 25.110, 33.025], ["M9", 25.110, 38.358], ["M9", 73.430, 27.692], ["M9", 73.430, 33.025], ["M9", 73.430, 38.358], ["M9", 62.630, 27.692], ["M9", 62.630, 33.025], ["M9", 62.630, 38.358], ["M9", 125.622, 27.692], ["M9", 125.622, 33.025], ["M9", 125.622, 38.358], ["M9", 116.630, 27.692], ["M9", 116.630, 33.025], ["M9", 116.630, 38.358], ["M9", 166.832, 27.692], ["M9", 166.832, 33.025], ["M9", 166.832, 38.358], ["M9", 220.832, 27.692], ["M9", 220.832, 33.025], ["M9", 220.832, 38.358], ["M9", 51.830, 52.692], ["M9", 51.830, 58.025], ["M9", 51.830, 63.358], ["M9", 41.030, 52.692], ["M9", 41.030, 58.025], ["M9", 41.030, 63.358], ["M9", 95.030, 52.692], ["M9", 95.030, 58.025], ["M9", 95.030, 63.358], ["M9", 147.222, 52.692], ["M9", 147.222, 58.025], ["M9", 147.222, 63.358], ["M9", 199.232, 52.692], ["M9", 199.232, 58.025], ["M9", 199.232, 63.358], ["M9", 188.432, 52.692], ["M9", 188.432, 58.025], ["M9", 188.432, 63.358], ["M9", 242.432, 52.692], ["M9", 242.432, 58.025], ["M9", 242.432, 63.358], ["M9", 25.110, 77.692], ["M9", 25.110, 83.025], ["M9", 25.110, 88.358], ["M9", 73.430, 77.692], ["M9", 73.430, 83.025], ["M9", 73.430, 88.358], ["M9", 62.630, 77.692], ["M9", 62.630, 83.025], ["M9", 62.630, 88.358], ["M9", 125.622, 77.692], ["M9", 125.622, 83.025], ["M9", 125.622, 88.358], ["M9", 116.630, 77.692], ["M9", 116.630, 83.025], ["M9", 116.630, 88.358], ["M9", 166.832, 77.692], ["M9", 166.832, 83.025], ["M9", 166.832, 88.358], ["M9", 220.832, 77.692], ["M9", 220.832, 83.025], ["M9", 220.832, 88.358], ["M9", 51.830, 102.692], ["M9", 51.830, 108.025], ["M9", 51.830, 113.358], ["M9", 41.030, 102.692], ["M9", 41.030, 108.025], ["M9", 41.030, 113.358], ["M9", 95.030, 102.692], ["M9", 95.030, 108.025], ["M9", 95.030, 113.358], ["M9", 147.222, 102.692], ["M9", 147.222, 108.025], ["M9", 147.222, 113.358], ["M9", 199.232, 102.692], ["M9", 199.232, 108.025], ["M9", 199.232, 113.358], ["M9", 188.432, 102.692], ["M9", 188.432, 108.025], ["M9", 188.432, 113.358], ["M9", 242.432, 102.692], ["M9", 242.432, 108.025], ["M9", 242.432, 113.358], ["M9", 25.110, 127.692], ["M9", 25.110, 133.025], ["M9", 25.110, 138.358], ["M9", 73.430, 127.692], ["M9", 73.430, 133.025], ["M9", 73.430, 138.358], ["M9", 62.630, 127.692], ["M9", 62.630, 133.025], ["M9", 62.630, 138.358], ["M9", 125.622, 127.692], ["M9", 125.622, 133.025], ["M9", 125.622, 138.358], ["M9", 116.630, 127.692], ["M9", 116.630, 133.025], ["M9", 116.630, 138.358], ["M9", 166.832, 127.692], ["M9", 166.832, 133.025], ["M9", 166.832, 138.358], ["M9", 220.832, 127.692], ["M9", 220.832, 133.025], ["M9", 220.832, 138.358], ["M9", 51.830, 152.692], ["M9", 51.830, 158.025], ["M9", 51.830, 163.358], ["M9", 41.030, 152.692], ["M9", 41.030, 158.025], ["M9", 41.030, 163.358], ["M9", 95.030, 152.692], ["M9", 95.030, 158.025], ["M9", 95.030, 163.358], ["M9", 147.222, 152.692], ["M9", 147.222, 158.025], ["M9", 147.222, 163.358], ["M9", 199.232, 152.692], ["M9", 199.232, 158.025], ["M9", 199.232, 163.358], ["M9", 188.432, 152.692], ["M9", 188.432, 158.025], ["M9", 188.432, 163.358], ["M9", 242.432, 152.692], ["M9", 242.432, 158.025], ["M9", 242.432, 163.358]]
