from model.crc import crc16


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 15) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def test_hand_worked():
    # from zero, a single one bit leaves the polynomial, and the next one shifts it once
    assert crc16([0x0001], crc=0) == 0x1021
    assert crc16([0x0002], crc=0) == 0x2042
    # ones register, all-zero word: 16 shifts of 0xFFFF through the divider
    assert crc16([0x0000]) == 0x1D0F


def test_check_value():
    # words are sent MSB first, so "12345678" as four words and then "9" as a byte
    # must end at the published CCITT-FALSE check value
    partial = crc16([0x3132, 0x3334, 0x3536, 0x3738])
    assert partial == crc16_bytes(b"12345678")
    assert crc16_bytes(b"9", partial) == 0x29B1


def test_residue():
    words = [0x1234, 0xABCD, 0x0000, 0xFFFF]
    assert crc16(words + [crc16(words)]) == 0
