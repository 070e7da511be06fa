import numpy as np

WIDTH = 1024
HEIGHT = 768


def taper(width, height, margin):
    """Weight that falls to zero at the source border, so that the step to the zero texels
    outside stays as small as the steps inside."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    edge = np.minimum.reduce([x + 0.5, width - 0.5 - x, y + 0.5, height - 0.5 - y])
    return np.clip(edge / margin, 0.0, 1.0)


def scene():
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH].astype(float)
    weight = taper(WIDTH, HEIGHT, 24)
    red = 128 + 90 * np.sin(2 * np.pi * (x / 96 + y / 288))
    green = 128 + 90 * np.cos(2 * np.pi * y / 80) * np.cos(2 * np.pi * x / 400)
    radius = np.hypot(x - 512, y - 384)
    blue = 60 + 150 * (x + y) / (WIDTH + HEIGHT) + 40 * np.sin(2 * np.pi * radius / 70)
    rgb = np.stack([red, green, blue], axis=-1) * weight[..., None]
    return np.clip(np.round(rgb), 0, 255).astype(np.uint8)


def sensor():
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH].astype(float)
    radius = np.hypot(x - 300, y - 500)
    value = (120 + 100 * np.cos(2 * np.pi * radius / 90)) * taper(WIDTH, HEIGHT, 24)
    return np.clip(np.round(value), 0, 255).astype(np.uint8)


def symbology():
    frame = np.zeros((HEIGHT, WIDTH), np.uint8)
    frame[383:386, 112:912] = 15  # horizon
    for offset in (-240, -160, -80, 80, 160, 240):  # pitch ladder
        row = 384 + offset
        frame[row:row + 2, 392:472] = 11
        frame[row:row + 2, 552:632] = 11
    frame[364:405, 511:513] = 15  # boresight cross
    frame[375:377, 492:532] = 15
    frame[40:42, 40:984] = 8  # field frame
    frame[726:728, 40:984] = 8
    frame[40:728, 40:42] = 8
    frame[40:728, 982:984] = 8
    for column in range(96, 928, 32):  # heading tape
        frame[64:72 if column % 64 else 80, column] = 15
    for index in range(12):  # text blocks
        frame[680:694, 100 + 14 * index:110 + 14 * index] = 15 - index
    return frame


def alerts():
    frame = np.zeros((192, 256), np.uint8)
    frame[4:6, 4:252] = 1
    frame[186:188, 4:252] = 1
    frame[4:188, 4:6] = 1
    frame[4:188, 250:252] = 1
    frame[20:44, 88:168] = 3  # master caution
    frame[26:38, 96:160] = 2
    frame[150:160, 20:60] = 2
    return frame


def write_pnm(path, array, maxval):
    magic = b"P6" if array.ndim == 3 else b"P5"
    with open(path, "wb") as file:
        file.write(b"%s\n%d %d\n%d\n" % (magic, array.shape[1], array.shape[0], maxval))
        file.write(np.ascontiguousarray(array, np.uint8).tobytes())


def read_pnm(path):
    with open(path, "rb") as file:
        data = file.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        fields.append(data[start:position])
    position += 1
    magic, width, height, maxval = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
    channels = 3 if magic == b"P6" else 1
    pixels = np.frombuffer(data, np.uint8, width * height * channels, position)
    shape = (height, width, 3) if channels == 3 else (height, width)
    return pixels.reshape(shape), maxval


def write_all(folder):
    write_pnm(f"{folder}/scene.ppm", scene(), 255)
    write_pnm(f"{folder}/sensor.pgm", sensor(), 255)
    write_pnm(f"{folder}/symbology.pgm", symbology(), 15)
    write_pnm(f"{folder}/alerts.pgm", alerts(), 3)
