CRC_POLY = 0x1021
CRC_INIT = 0xFFFF


def crc16_word(crc, word):
    for bit in range(15, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(words, crc=CRC_INIT):
    for word in words:
        crc = crc16_word(crc, int(word) & 0xFFFF)
    return crc
